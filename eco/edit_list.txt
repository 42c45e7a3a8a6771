# Release 1.4.1 gate-level edit on the routed database of release 1.4
# REVISION at local address 0x006 reads 1, so read_data[0] takes 1 in the
# decode state of a read of that address, where 1.4 takes 0:
#   next read_data[0] = 1.4 next value | revision_read
#   revision_read = state is decode, access_we low, access_addr[11:9] zero  (_055423_)
#                 & access_addr[7:3] zero, access_addr[2] set              (_022090_)
#                 & access_addr[1] set, access_addr[0] clear               (_022087_)
#                 & access_addr[8] clear                                   (_000223_, QN of access_addr[8])
# All four spare gates are from u_spare_31, the grid group nearest to the
# address decode and read-data logic (11 um from its centre, against 20 um
# for u_spare_2 beside the control registers, whose longer wires left the
# AND3x1 and AND5x1 decode outputs above the slew limit). The OAI22 forms the
# OR, with its B2 left on the group's low tie.
# An open spare output is on a net of its own in 1.4, which the edit removes.
#
# instance                            pin  net in 1.4  net in 1.4.1
u_spare_31.u_nand2                    A    _032004_    _055423_
u_spare_31.u_nand2                    B    _032004_    _022090_
u_spare_31.u_nand2                    Y    _051945_    eco_revision_upper_n
u_spare_31.u_aoi22                    A1   _032004_    _022087_
u_spare_31.u_aoi22                    A2   _032004_    _000223_
u_spare_31.u_aoi22                    B1   _032004_    _031867_
u_spare_31.u_aoi22                    Y    _052042_    eco_revision_lower_n
u_spare_31.u_inv_1                    A    _031867_    _073890_
u_spare_31.u_inv_1                    Y    _051876_    eco_read_data_0_hold_n
u_spare_31.u_oai22                    A1   _031867_    eco_revision_upper_n
u_spare_31.u_oai22                    A2   _031867_    eco_revision_lower_n
u_spare_31.u_oai22                    B1   _031867_    eco_read_data_0_hold_n
u_spare_31.u_oai22                    Y    _051967_    eco_read_data_0_next
u_control.read_data[0]$_DFFE_PP_      D    _073890_    eco_read_data_0_next
