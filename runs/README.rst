Runs
====

Each run that decided something has a record beside this table; ``eco-try``
and the clean run stopped at commit 2231d3c are described in
``release-1.1.rst``, the trials of release 1.2 in ``recovery-trials.rst``,
``baseline-1.2`` and ``release-1.2-try`` in ``release-1.2.rst``, the 1.2
layout timed at 870 ps in ``trial-1.3.rst``, the candidates of release 1.3
in ``release-1.3.rst``, the stage-by-stage proof of the decimal converter
against 1.2 in ``decimal-split.rst``, and the spare-group candidates of
release 1.4 in ``release-1.4.rst``, and the spare-group choices of the
metal-only change of 1.4.1 in ``release-1.4.1.rst`` (``eco-spare2`` failed
the sign-off slew limit at 127.8 ps; the other checks it ran passed), and the
account of the clock trunk wire off M6 and M7 in ``trunk-account.rst``, which
changed no layout, release 1.5 with its trial and the trunk account of its
layout in ``release-1.5.rst``, and release 1.6 with its trial, the trunk
account of its layout and its sweep against 1.5 in ``release-1.6.rst``. WNS and TNS are
setup figures at the slow corner in the functional mode. Figures before layout
rest on ideal clocks and estimated wires, and every figure that involves a
macro path rests on the typical-only SRAM views, so it is an estimate. Layout
figures are the flow's own, at SS for setup and at FF for hold, until the
sign-off command's figures are given. Area is the design area that the flow
reports, with its utilization of the core.

===============================  ===========================  ========  ========  ======  ========  =====  =====================
Run                              Stage reached                WNS (ps)  TNS (ns)  Hold    Overflow  DRC    Area (um2)
===============================  ===========================  ========  ========  ======  ========  =====  =====================
``synth-lanes``, LANES = 2       synthesis, unrepaired        -321      -55.1     n/a     n/a       n/a    20,852 (cells 12,176)
``synth-lanes``, LANES = 1       synthesis, unrepaired        -331      -21.9     n/a     n/a       n/a    16,971 (cells 9,808)
``place-first`` (8d22ff3)        detailed placement           +38.3     0         n/a     0 (GR)    n/a    24,320 (50.0%)
``route-first`` (8d22ff3)        detailed route               +17.7     0         +8.6    0         1,714  26,149 (54%)
``route-first`` (38b0881)        detailed route               +17.0     0         +6.5    0         23     24,841 (51%)
``gds-lvs`` (38b0881)            sign-off, LVS stopped        n/a       n/a       n/a     0         23     24,841 (51%)
``route-frozen`` (5b5cbe3)       detailed route, views, GDS   +34.6     0         +7.1    0         0      24,720 (52.7%)
``signoff-1`` (a609810)          whole sign-off               n/a       n/a       -107    0         0      24,720 (52.7%)
``route-ports`` (c12d8ac)        whole sign-off               +26.0     0         +9.4    0         1,995  24,769 (52.9%)
``route-grid`` (32c6f85)         sign-off drc, ir and timing  +37.0     0         +5.4    0         0      24,818 (53%)
``route-fifo-grid`` (36c360b)    sign-off ir                  n/a       n/a       n/a     0         n/a    n/a
``route-gates`` (ad43dfd)        detailed route, views, GDS   +14.0     0         +6.0    0         n/a    n/a
``route-trunk`` (88e050d)        detailed route, views, GDS   +33.9     0         +8.8    0         n/a    23,985 (51%)
``signoff-3a`` (f7d7793)         ``make signoff``, stopped    n/a       n/a       -40.3   0         n/a    23,985 (51%)
``signoff-3`` (7388777)          whole ``make signoff``       +46.9     0         +9.1    0         0      23,985 (51%)
``release-1.0`` (7388777)        sign-off with release bars   +46.9     0         +9.1    0         0      23,985 (51%)
``reset-sweep`` (5210dd3)        bench, mutants, gate level   n/a       n/a       n/a     n/a       n/a    23,985 (51%)
``eco-try`` (954ca68)            ECO stage, whole sign-off    +46.9     0         +9.7    0         0      23,988 (51%)
``release-1.1`` (7dc737b)        ``make signoff``, both       +46.9     0         +9.7    0         0      23,988 (51%)
``release-1.1`` (7dc737b)        1.1 with release bars        +46.9     0         +9.7    0         0      23,988 (51%)
``scan-enable-tree`` (e7f2f3b)   detailed route, ECO stage    +16.8     0         +8.1    0         0      23,971 (51%)
``baseline-1.2`` (e62d0fa)       detailed route, ECO stage    +19.5     0         +7.6    0         0      23,997 (51%)
``baseline-1.2`` (e62d0fa)       sign-off slack only          +25.9     0         +9.2    n/a       n/a    23,997 (51%)
``recovery-trials``              detailed route, ECO stage    +17..35   0         +4..10  0         0      see the record
``release-1.2-try`` (f806842)    whole ``make signoff``       +25.4     0         +10.8   0         0      23,398 (50%)
``release-1.2`` (481594d)        whole ``make signoff``       +32.1     0         +11.3   0         0      23,386 (50%)
``release-1.2`` (481594d)        sign-off with release bars   +32.1     0         +11.3   0         0      23,386 (50%)
``release-1.2`` at 870 ps        router's timing only         -55.1     -7.0      n/a     n/a       n/a    23,386 (50%)
``trial-1.3`` (2f0ce85)          detailed route, ECO stage    +15.0     0         +9.7    0         0      23,860 (51%)
``trial-1.3`` (2f0ce85)          sign-off timing and power    +25.5     0         +10.8   n/a       n/a    23,860 (51%)
``flow-1.3-buffered`` (1.2 RTL)  detailed route, ECO stage    +6.8      0         +8.4    0         0      23,419 (50%)
``flow-1.3-moves`` (1.2 RTL)     detailed route, ECO stage    -9.4      n/a       +8.8    0         0      23,376 (50%)
``flow-1.3`` (0dd294f)           detailed route, ECO stage    +10.5     0         +9.3    0         0      23,419 (50%)
``flow-1.3`` (0dd294f)           sign-off timing and power    +14.8     0         +10.7   n/a       n/a    23,419 (50%)
``timestamp-1.3`` (e145db2)      detailed route, ECO stage    +14.2     0         +7.3    0         0      23,485 (50%)
``timestamp-1.3`` (e145db2)      sign-off timing and power    +30.0     0         +9.0    n/a       n/a    23,485 (50%)
``decimal-1.3-try``              global route, stopped        n/a       n/a       n/a     1         n/a    n/a
``decimal-1.3`` (0481c3e)        detailed route, ECO stage    +20.0     0         +8.4    0         0      22,973 (49%)
``decimal-1.3`` (0481c3e)        sign-off timing and power    +25.3     0         +10.3   n/a       n/a    22,973 (49%)
``release-1.3`` (805abec)        whole ``make signoff``       +25.3     0         +10.3   0         0      22,973 (49%)
``release-1.3`` (805abec)        sign-off with release bars   +25.3     0         +10.3   0         0      22,973 (49%)
``decimal-split`` (5d873ae)      decimal proof against 1.2    n/a       n/a       n/a     n/a       n/a    n/a (proved, 75 s)
``spares-8x5`` (fb8bee0)         detailed route, ECO stage    +16.4     0         +7.6    0         0      23,031 (49%)
``spares-8x5`` (fb8bee0)         whole sign-off, no record    +21.8     0         +8.8    0         0      23,031 (49%)
``spares-9x5``                   detailed route, ECO stage    +18.3     0         +8.4    0         0      n/a
``spares-9x6`` (efdd372)         detailed route, ECO stage    +29.0     0         +9.2    0         0      23,054 (49%)
``release-1.4`` (a67db2d)        whole ``make signoff``       +43.1     0         +10.5   0         0      23,054 (49%)
``release-1.4`` (a67db2d)        sign-off with release bars   +43.1     0         +10.5   0         0      23,054 (49%)
``eco-spare2``                   metal change, sign-off part  +43.1     0         +10.5   0         0      23,054 (49%)
``eco-spare31`` (118a4ea)        metal change, sign-off run   +43.1     0         +10.5   0         0      23,054 (49%)
``release-1.4.1`` (bfe4c5d)      ``make signoff``, 2 levels   +43.1     0         +10.5   0         0      23,054 (49%)
``release-1.4.1`` (bfe4c5d)      ECO level, release bars      +43.1     0         +10.5   0         0      23,054 (49%)
``trunk-account`` (adf6a4c)      account of 1.4.1's DEF       n/a       n/a       n/a     n/a       n/a    n/a (layout of 1.4.1)
``trial-1.5`` (2c5837a RTL)      detailed route, timing only  +29.7     0         +9.8    0         0      23,166 (49%)
``release-1.5`` (974c337)        whole ``make signoff``       +29.7     0         +9.8    0         0      23,166 (49%)
``release-1.5`` (974c337)        sign-off with release bars   +29.7     0         +9.8    0         0      23,166 (49%)
``trunk-account-1.5``            account of 1.5's DEF         n/a       n/a       n/a     n/a       n/a    n/a (layout of 1.5)
``trial-1.6`` (bcc57f3 RTL)      detailed route, timing only  +23.5     0         +8.8    0         0      23,011 (49%)
``release-1.6`` (e7eee18)        whole ``make signoff``       +23.5     0         +8.8    0         0      23,011 (49%)
``release-1.6`` (e7eee18)        sign-off with release bars   +23.5     0         +8.8    0         0      23,011 (49%)
``trunk-account-1.6``            account of 1.6's DEF         n/a       n/a       n/a     n/a       n/a    n/a (layout of 1.6)
===============================  ===========================  ========  ========  ======  ========  =====  =====================
