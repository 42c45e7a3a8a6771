Release 1.0
===========

Release 1.0 is the layout of commit 7388777. Two runs judged it on one
build, in a clean clone of that commit with ``build/`` empty:

* ``make signoff`` (run ``signoff-3``): synthesis, the flow at 8 threads with
  its ECO stage, the views and GDS, the sign-off command at ``-j 4`` with
  ``--record``, and the project's own checks; 65 minutes.
* ``signoff run signoff/galeforce_pce.toml --release -j 4`` on the same build,
  with the release bars, 48 minutes.

::

    signoff-3     SIGNOFF PASS galeforce_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release run   PASS  record       19 of 19 items passed
                  SIGNOFF PASS galeforce_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 2, because the one own check listed
as open, the trunk layers, failed at 99.416% (record ``signoff-3``).

The release run gave the same figures as ``signoff-3``, and its record check
compared them with ``signoff.csv``:

::

    bench_bytes_per_cycle=32 bench_latency_cycles=20 bench_bytes_per_cycle_clustered=31.542
    bench_bytes_per_cycle_catchup=32 synth_cells=79437 die_area_um2=48795 core_area_um2=46865
    cell_area_um2=14920 wire_length_um=7.0125e+05 power_mw=110.87 period_ns=0.952
    setup_slack_ns=0.046857 hold_slack_ns=0.009063 timed_endpoints=68059 exceptions=10
    excepted_endpoints=226 max_delays_ns=0.952

``make handoff`` then wrote the chip's set from that build without rebuilding
anything; the checksums of its files::

    388ac9da3a315fbdc90af127dac043b5b708cb9c2e02749e747347cde6f7d8cd  galeforce_pce.gds
    f18d505b6c163cb14b205c50bf8d650b11d4379e85d0c57387ef27edeee54ac3  galeforce_pce.lef
    1c14103de724666886541f965fbd4e47a5c886f38f448b5b62922e50d6ff1b17  galeforce_pce_SS.lib
    75f10f89143c837dbaf9b1082a7eff27dc554e979eba060909be3b7df9ffb6a3  galeforce_pce_FF.lib
    35d0f0d1203be978029536c3544890aca115d10f84505e890703b6f46bbb6915  galeforce_pce.v
    7c351184d7fe08e395407960bdc8a4fdc137890dae1f9f2c081d3b67c1cce5c9  galeforce_pce_SS.spef
    f1d35b37bfb05d952042619752243c43eb348ef506b21456631fe10010777194  galeforce_pce_FF.spef
    9bf1d19bc93936adbaf87a1a3c528066b1890e37e4a4ef3ea1e31ad4ee3d975f  galeforce_pce.pins
    0dafbe7acb767ff4f0b666b87fc5dc1ffe1cbc1897398afc8d8ead4eb88927ea  galeforce_pce_func_SS.sdc
    964516de5d03c42ce133a0a99e0796ba7670252b1a748ce90bd81047ca0c3291  galeforce_pce_func_FF.sdc
    0d02cd58a9b9dccd1592acd4e272e3c2e172c01fb078ae19b0b765f73005f8e4  galeforce_pce_shift_SS.sdc
    9c53c0680e54421a437f7c345e92cf1b4fd6efcbcb88832cbc4dc6937ec76751  galeforce_pce_shift_FF.sdc
    ae127681cd99d1e2f1c8d48463bcf6d2970017cd80ae7827ecb440ef832cba96  galeforce_pce.clock_layers.txt

The GDS holds the time it was written in its library and structure headers,
so a rebuild of the same layout differs from it in those bytes alone. Its
checksum with those dates set to zero, taken from the hand-off file above by
``scripts/check_eco_base.py --content``, is what the base check of release
1.1 compares a rebuilt GDS with::

    5e0abf777853b579f52e194c06b83eaf50c20b83599c149520b13f11b5dcf17b  galeforce_pce.gds (dates zeroed)

The own checks of ``signoff-3`` passed except the trunk layers, and the
abstract check with chip wires in the bands, the Liberty comparison and the
clock figures are among them (record ``signoff-3``).

Closed by the release
---------------------

Release 1.0 closed the power grid's V6 spacing and M7 width markers (1,995
in ``signoff-2``, none in ``signoff-3``) and the static drop after that
change, the account of the latency run, the counter mutant that survived in
``signoff-2``, clock gating of the datapath registers, the placement picture
by unit, the hand-off views and their checks, and the integration notes. The
figures before and after are in record ``signoff-3``.

Open at the release
-------------------

* The clock trunk wire is 99.42% on M6 and M7, against 100%
  (``signoff/pending``, and the clock layer report in the hand-off set says
  FAIL).
* A field behind more than four field ends of one beat can exceed the
  23-cycle latency (design review).
* One mutant survives, the inverted write clock of one result FIFO macro,
  which no zero-delay run can show.
* ``reg_ack`` can rise for an access that a core reset then clears, in the
  first two ``reg_clk`` edges after ``core_rst_n`` falls (interface).
* Starting utilization is 46.47% with the outline fixed at freeze (47.85%).
* Macro timing, power and drop rest on typical-only SRAM views.

CI's floorplan check, which the release commit failed on the clock-gated
layout, was corrected after it (commit 0eed7f8). That change touches none of the
files that the layout and its views are built from, and CI passes on a clean
clone from it.
