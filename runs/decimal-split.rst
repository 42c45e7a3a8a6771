Decimal split proof
===================

Release 1.3 stores other sums and carries in stages 7 and 8 of the decimal
converter than release 1.2, so the two units are equal only at their outputs.
``make prove-decimal-split`` proves that equality in parts that are joined
through the registers. The arithmetic of stages 7 to 9 is proved by rewriting
each unit's gate netlist backward from the stored words into a polynomial over
the register bits with integer coefficients, which stays linear because every
full adder is rewritten as a whole, so no SAT solver works on the trees.

What was run
------------

``make prove-decimal-split`` and then ``make selftest-prove-decimal-split`` at
commit 5d873ae, with four jobs side by side at most. The proof took 75 s of
wall time (213 s of processor time, 144 MB at most), most of it in the
elaboration of the units. The self-test took 286 s for its four copies. The
bound of a run is 3,600 s (``SPLIT_SECONDS``).

::

    prove-decimal-split: correspondence: PROVED (Of those cells 6841 are proven and 0 are unproven)
    prove-decimal-split: reference range: PROVED (base case and induction step, 3 steps)
    prove-decimal-split: design range: PROVED (base case and induction step, 3 steps)
    decimal_converter low: 1293 cells rewritten, at most 206 terms, 0 products held at multiples of 2^107, 0.2 s
    decimal_converter low: offset 2556351092385452310191721676800, largest sum 102556351092385460324590231158783 with the high group below 10000000000000000
    decimal_converter full: 1506 cells rewritten, at most 289 terms, 0 products held at multiples of 2^128, 0.2 s
    decimal_converter round: 241 cells rewritten, at most 476 terms, 0 products held at multiples of 2^128, 0.2 s
    prove-decimal-split: 11 parts in 75 s, verdicts in build/formal/decimal_split/verdicts.txt
    prove-decimal-split PROVED

Parts
-----

Each unit is release 1.2 (commit 481594d, the reference) or release 1.3 (the
design). The low, high and top groups are the fields of ``s6_group`` and
``s7_top``, and OFFSET is the constant that the low lemma finds in a unit.

.. list-table::
   :header-rows: 1
   :widths: 16 50 20 14

   * - Part
     - Proves
     - Method
     - Time
   * - correspondence
     - every register other than ``s7_sum``, ``s7_carry``, ``s8_sum`` and
       ``s8_carry`` has the same next value in both units, each unit cut at
       its registers (6,841 points proved)
     - Yosys ``equiv_make`` and ``equiv_simple``
     - 66 s
   * - range, each unit
     - while ``valid[k]`` is set, stage k was loaded in the cycle before,
       stages 1 to 3 hold digits of at most 9, and stages 4 to 6 hold groups
       below 10^4, 10^8 and 10^16
     - smtbmc with yices, base case and induction step of 3 steps
     - 1 s each, after 3 s and 55 s of elaboration
   * - stages, each unit
     - every register reads only the stage before it (stage 1 the inputs and
       the descriptor registers), the stages load on the valid chain,
       ``in_valid`` and ``scan_en`` alone, the stored sums and carries of stage 7 feed only
       those of stage 8, and these feed only ``out_value``
     - leaves of the gate netlist
     - 1.1 s each
   * - low, each unit
     - ``s7_sum + s7_carry = low + high * 10^16 + OFFSET`` exactly, for a
       high group below 10^16, with OFFSET 0 in 1.2 and
       2,556,351,092,385,452,310,191,721,676,800 in 1.3
     - backward rewriting over the integers
     - 0.1 s and 0.2 s
   * - full, each unit
     - ``s8_sum + s8_carry = s7_sum + s7_carry + top * 10^32 - OFFSET``
       modulo 2^128
     - backward rewriting modulo 2^128
     - 0.1 s and 0.2 s
   * - round, each unit
     - ``out_value = s8_sum + s8_carry + s8_round_up`` modulo 2^128,
       negated when ``s8_minus`` is set
     - backward rewriting modulo 2^128, the adders as words
     - 0.1 s and 0.2 s

The low lemma is exact because the stored words of stage 7 enter stage 8
widened, not modulo 2^107. A carry out of the top column would show as
products whose coefficients are multiples of 2^107. None was found in either
unit, and the lemma would accept such products only where they can never be
positive. The
largest sum with a high group below 10^16 is 1.03 x 10^32 in 1.3, below
2^107 (1.62 x 10^32).

The parts join as follows. After reset, both units take the same item through
stages 1 to 6, because those registers have the same next values
(correspondence) and read only the stage before them (stages). When
``valid[7]`` is set, the stage 7 registers of both units were loaded from the
same ``s6_group``, whose high group is below 10^16 (range), so they add up to
``low + high * 10^16`` plus the unit's OFFSET (low). Stage 8 takes the OFFSET
off again modulo 2^128 (full), so both pairs of stage 8 add up to
``low + high * 10^16 + top * 10^32`` modulo 2^128. ``out_value`` depends on
that sum, ``s8_minus`` and ``s8_round_up`` alone (round), so the outputs are
equal whenever ``out_valid`` is set, as are ``out_status``, ``out_column`` and
``out_record`` (correspondence).

Self-test
---------

Each copy changes one place of the 1.3 unit and must be disproved in the part
named. All four were, and each run ended with status 2.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Change
     - Expected part
     - Parts disproved
   * - 10^16 written as 10000000000000001
     - design low
     - design low (54 residual terms, one for each bit of the high group)
   * - the constant row of stage 8 one higher
     - design full
     - design full (a residual of 1)
   * - ``:`` taken as a digit in stage 1
     - design range
     - design range (base case and induction step), correspondence
       (119 points)
   * - ``s8_status`` reading ``s7_sum[0]``
     - design stages
     - design stages, correspondence (1 point)

A run with a bound of 20 s ended undecided with status 1, as a time-out must.

Attempts on this equality
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Reached
   * - bounded miter of both units, smtbmc with z3, 12 cycles
       (``make prove-decimal``)
     - cycles 0 to 9 closed, with no answer at the output cycle in 30
       minutes, nor after 2 hours and 10 minutes of a run bounded at three
       and a half hours (run ``release-1.3``)
   * - the stage 7 and stage 8 trees compared alone, by their sums
     - no answer in 20 to 25 minutes
   * - stage by stage, arithmetic by backward rewriting
       (``make prove-decimal-split``)
     - proved in 75 s

What is not covered
-------------------

The clock gates are modelled as their open condition on the stage registers,
as in ``make prove-decimal``, so the gate cell itself is not covered. Every
part reads the RTL through Yosys. The proof shows equality with release 1.2
only, and the value that 1.2 computes is the unit testbench's concern.
