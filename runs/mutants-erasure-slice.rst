================================================
Mutants run: reliability word lost in write-back
================================================

The mutants check reads the RTL with ``read_slang``, optimizes it and writes it back as
Verilog, and the testbench then runs on that copy in Verilator. With no mutant on, the
workload case failed on the first data symbol, so no mutant was drawn::

   FAIL  mutants
     with no mutant on, run case=workload of emporia_eq_tb does not pass on the RTL as
     Yosys reads it: BENCH FAIL 5 mismatching beats (case workload, cycle 28655, segment 0)
   MISMATCH cycle 28647 segment 0 line 1 beat 1 of symbol: rel0 0/38 rel1 0/38 (received/expected)
   MISMATCH cycle 28649 segment 0 line 3 beat 3 of symbol: rel0 0/34 rel1 0/31 (received/expected)

The points and the weak flags matched. The plain bench passed on the RTL.

Cause
=====

We built both versions with tracing, ran the workload with the same seed and compared
them cycle by cycle. The first difference was ``u_erasure.merged_word`` at the second
tone of the symbol, where the written-back copy kept only the tone in slot 0 and lost
slots 1 to 3. The RTL wrote the slot with a variable-offset slice on the left side
(``merged_word[16 * loss_index[1:0] +: 16] = tone_field``). Yosys models this correctly
as a shift of the field, but ``write_verilog`` prints that shift as a part-select with a
negative base::

   assign _1138_ = _7996_[$signed(_1137_) +: 64];   // _1137_ = -16 * loss_index[1:0]

IEEE 1800-2017 (section 11.5.1) makes a partly out-of-range select return the bits that
are in range, and Icarus does so. Verilator 5.046 returns the slice at base 0 instead,
so slots 1 to 3 are written with zero (Verilator issue "Partly out of range part-select
gives wrong runtime result", still open). A mapped netlist should not be affected,
because ``techmap`` turns the shift into multiplexers before any Verilog is written. We
checked this on the old ``always_comb`` block alone after ``synth``, not on a netlist of
the whole block.

Fix
===

``eq_erasure`` now writes each of the four slots through a constant slice under a compare
of ``loss_index[1:0]``. The old and new modules were proven equal with ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` (1,568 of 1,568 cells proven), and
the control unit tests pass (12,159 erasure tones read back). After the change, the only
signed-base part-select left in the written-back Verilog is the erasure read, whose base
is never negative.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - bench (RTL)
     - workload on the written-back RTL
     - mutants, all draw
     - mutants, control draw
   * - before
     - 16 of 16
     - 5 mismatching beats
     - not drawn
     - not drawn
   * - after
     - 16 of 16
     - pass
     - 24 of 30 (80%, at least 85) FAIL
     - 18 of 20 (90%, at least 70) pass

The mutants check still fails on the all draw. Its six survivors are left for the bench
to catch, and none of them has been shown unreachable: saturation of ``slope_sum`` above
32,767 in the tracker, a high bit of ``abs_x`` in the slope arctangent (possibly out of
the reachable range), the readout order queue with two symbols waiting, a half select of
the lane reads in the symbol buffer, the hold counter of the tracker clock gate, and
``data_since_ltf1`` in ingress (a data symbol between LTF1 and LTF2). The control draw
leaves the prefetch return check of ``entry_state`` and the ``close_valid`` condition of
the tracker's clean weight. Coverage, the gate simulation and the later checks were not
run here.
