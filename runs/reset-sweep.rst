Reset sweep
===========

The reset runs of the bench were extended to sweep each reset over every cycle
of a register handshake, and the latency run to hold the case behind 24 field
ends. The RTL is that of release 1.0 (commit 7388777) and did not change; the
bench, the case data and the documents did.

What was run
------------

* The bench at commit 5210dd3, ``tests/run_bench.sh`` on the RTL: all twelve
  runs pass in 8.5 s together (``reset_reg`` 1.0 s, ``reset_both`` 1.0 s,
  ``reset_cross`` 0.7 s).
* ``signoff run signoff/galeforce_pce.toml --only
  lock,design,bench,coverage,mutants,gatesim -j 8 --out <own folder>`` at
  commit 5210dd3, with ``synth_dir`` and ``views`` set to the synthesized and
  final netlists of the ``signoff-3`` build (commit 7388777, the 1.0 flow),
  6.5 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 391 s
            note: survivor 23 (all): rtl/fifo_ram_128x64.v:11: lane_1.u_aligner_1.u_gate_stage1.clk inverted at pin wclk of u_result_fifo.lane_1.u_ram_d1_2.u_macro
    figures: bench_bytes_per_cycle=32 bench_latency_cycles=20 bench_bytes_per_cycle_clustered=31.542 bench_bytes_per_cycle_catchup=32
    SIGNOFF PARTIAL galeforce_pce (not signed off): 6 passed; not run: size, equiv, rtl, ...

Coverage stays at 99.8% of lines (1,022 of 1,024) and 99.3% of branches (438 of
441); mutants 29 of 30 (the same write-clock survivor) and 20 of 20 in control
logic. Every run passes on both netlists from three random starts and from all
ones; at gate level the reset runs now take 19 to 31 s each (2.1 s for
``reset_core``). No layout check was run: the layout is that of release 1.0. Its
picture is ``runs/pictures/signoff-3.png`` and its sign-off excerpts are in
``runs/signoff-3.rst`` and ``runs/release-1.0.rst``.

Offsets swept
-------------

Each offset raises one access and lets the raw reset fall at a chosen time,
counted from the ``reg_clk`` edge T that raises ``reg_req``: at T + 0.1 ns + k
``core_clk`` periods for k from 0 to two past the handshake's length (42 to 47
core cycles), one offset in each core cycle of it, and 0.1 ns before each
``reg_clk`` edge after T up to one past the end (8 or 9 edges). A fall that would land within 50 ps of a ``reg_clk`` edge is
moved 0.1 ns later. The reset is held for 32 ``core_clk`` periods (30.46 ns),
the specification's minimum in both clocks. After each offset the bench reads
the register back.

================  =====================================  ========  =====  =======  =======  ==========
Run               Sweep                                  Offsets   Done   Window   Served   Abandoned
================  =====================================  ========  =====  =======  =======  ==========
``reset_cross``   ``core_rst_n``, write ``CHARACTERS``   60        35     12       13       0
``reset_cross``   ``core_rst_n``, write ``CONTROL``      54        29     12       13       0
``reset_cross``   ``core_rst_n``, read ``CHARACTERS``    54        29     12       13       0
``reset_reg``     ``reg_rst_n``, write, host in reset    56        24     0        0        32
``reset_reg``     ``reg_rst_n``, write, host holding     54        29     12       13 (2)   0
``reset_reg``     ``reg_rst_n``, read, host in reset     54        22     0        0        32
``reset_reg``     ``reg_rst_n``, read, host holding      54        29     12       13 (2)   0
``reset_both``    both, write, host in reset             54        22     0        0        32
``reset_both``    both, write, host holding              54        29     12       13       0
``reset_both``    both, read, host in reset              54        22     0        0        32
``reset_both``    both, read, host holding               54        29     12       13       0
================  =====================================  ========  =====  =======  =======  ==========

Done: acknowledged to the host before the fall. Window: acknowledged at edge 1
or 2 after the fall (six offsets each). Served: served after the reset, once
after a core reset, and (2) applied twice after a register-port reset, because
the request was high at edge 1 and the core had performed it already. 602
offsets in all. In every sweep ``reg_ack`` was high after edge 1 in 19 offsets
and after edge 2 in 19, and rose there in 6 and 6 (36, 48 and 48 rising
acknowledges in the three runs). It was never high after edge 3 up to the
second edge after the raw rise.

The interface's example shows in ``reset_reg`` (host holding)::

    0.1 ns before reg edge 4   fall at reg edge 5589 (request raised at 5585): reg_ack after edges 1-4 1100, acknowledged in the window at edge 1

and the read-back that follows passes: the register holds the written value.

The outcome that each offset checks is the one in *Galeforce-PCE interface*,
section Resets: the value read afterwards, the data returned to a host that was
acknowledged, and no acknowledge from edge 3 until the reset has ended.
"Applied twice" is inferred from the edge at which the request was raised, not
observed: every write in the map gives the same state twice. The sweeps with a
host in reset show the first application, since the value read afterwards is
the written one at every offset.

A check that fails on a wrong expectation
-----------------------------------------

The expected value after a register-port reset was changed to the value before
the write (``expected = prior`` in place of ``expected = value``) and
``reset_reg`` was run, then the line was restored::

    BENCH FAIL cycle 8448: core cycle 0, write of CHARACTERS: reads 00002741 afterwards, expected 0000222c (abandoned)
    BENCH FAIL cycle 8622: core cycle 1, write of CHARACTERS: reads 00002742 afterwards, expected 0000222c (abandoned)

Defect found
------------

With both resets and a host that holds a ``CONTROL`` write of ``ENABLE`` across
them, ``ENABLE`` is set after the resets, where the interface asks that a
request pending at the end of a core reset leave it clear. The register-port
reset drops the request level and raises it again after the reset, and the core
takes it as a new request. ``make check-held-enable`` runs the sweep
(``+test=reset_held_enable``, outside the sign-off runs) and fails at 13 of 60
offsets, each one at which the write was not acknowledged before edge 3
(core cycles 0 to 10, and 0.1 ns before ``reg_clk`` edges 1 and 2)::

    BENCH FAIL cycle 308: core cycle 0, write of CONTROL: reads 00000003 afterwards, expected 00000002 (served once after the reset)
    ...
    BENCH FAIL cycle 10985: 0.1 ns before reg edge 2, write of CONTROL: reads 00000003 afterwards, expected 00000002 (served once after the reset)
    sweep result: both resets over a write of CONTROL, host holding the request: 60 offsets
      35 acknowledged before the fall
      12 acknowledged in the window
      13 served once after the reset

It is listed in ``signoff/pending`` (``reset_held_enable``) and the design
review, to be fixed as an ECO. A host that ``reg_rst_n`` also resets drops its
request by edge 1 and does not meet it.

Latency case
------------

The latency run (same bench) holds record 114 of case ``random``, a 40-byte
field behind 24 empty fields of one beat. It measures 30 cycles, as the
account gives: 5 extract cycles of wait and 5 cycles behind the record's other
groups (11 timestamp columns in its first 24). Under the latency condition
(specification, section Latency) 654 of the run's 850 fields leave in 20 to 22
cycles, figure 22 (record 115); nothing under it exceeds 23, so the pending row
``latency_behind_many_ends`` was removed::

    FIGURE latency_cycles 22
    latency account: 850 fields, 654 under the latency condition, 1 of them at 22 cycles ending two beats after the first byte
    latency outside the condition: 196 fields (48 with an extract wait, 36 longer than 40 bytes), largest 30 cycles (record 114 column 23, 5 extract cycles of wait, 5 behind other groups)
    latency outside the condition: 2 fields at 23 cycles ending two beats later behind one extract cycle

The sign-off command's ``bench_latency_cycles`` (20) is the workload run's
figure, a sample on its first output beat.

Not checked
-----------

* Table accesses (descriptor and mask words) were not swept; their core side
  takes longer, and only ``CHARACTERS`` and ``CONTROL`` were.
* A request raised during a reset, by a host outside it, was not swept.
* The sweeps run with one phase relation between the clocks per offset; the
  phase drifts over the run, but not every phase is reached at every offset.
* Mutants are drawn over the RTL only; the bench changes were not judged by a
  second mutant draw (``--seed``).
