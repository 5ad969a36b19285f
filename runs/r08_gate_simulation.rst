.. ============================================================================
.. r08_gate_simulation.rst  Run R08, trace of the final netlist's gate simulation
.. ============================================================================

==============================================================
R08: trace of the final netlist's gate simulation failure
==============================================================

1. Symptom
==========

In R06 and R07 the sign-off command's zero-delay gate simulation passed
every run on the synthesized netlist and failed every run on the final
netlist of the same layout (commit 712c0ce). The workload failed at the
first write beat::

    BENCH FAIL 4681.335 ns: write beat of frame 0 line 0 beat 0 at 40000000:
      seen 5c8cfd2dbaa2f0331c30ff00300cde21, expected 4c8efd2dfff0cd330f03ff00000fde21

The earlier record put the fault in the command's cell models or its
flattening. That was not traced, and it was wrong.

2. Trace
========

The command writes the flattened netlist that it simulates
(``gatesim/synth/flat.sv`` and ``gatesim/final/flat.sv``) with the
Verilator command line beside it. Each register is one line that ends with
its name, for example::

    logic _s41848_0; always @(posedge n_so40757) _s41848_0 <= ~(((~n_so7168 & ~n_so22) | ...
        assign n_so41176 = ~_s41848_0;  // u_stream_region.u_writer.beat_data[127]$_DFFE_PP_

The registers of the two netlists were paired by these names (9,373 pairs,
every register of both) and a monitor line was added to a scratch copy of
each flat netlist, which printed every paired register at every falling
edge of the four clocks. Both scratch copies were built with the command's
own Verilator line and run with its own plusargs (workload,
``+verilator+seed+1 +verilator+rand+reset+1``).

The two runs agree in every register from time 0 until 358.296 ns. The
first register that differs is ``u_vin_fifo.capture_valid``, the input
port's valid flop, for one ``pix_in_clk`` cycle:

=============  ==================================  =========  =========
Time (ns)      Register                            Synth      Final
=============  ==================================  =========  =========
358.296        ``u_vin_fifo.capture_valid``        1          0
360.074        ``u_vin_fifo.write_ptr[0]``         1          0
365.407        ``u_vin_fifo.head_data[*]``         0          1
=============  ==================================  =========  =========

``u_vin_fifo.capture_word`` holds the same value in both runs at every
sample. Both flops take their data straight from the ports at the same
``pix_in_clk`` edge (357.43 ns)::

    synth: always @(posedge n_so3)  ... <= n_so38799;   // u_vin_fifo.capture_valid
           assign n_so38799 = (~n_so4134 & n_so10);      // rst_n_out & vin_valid
           assign n_so3 = \pix_in_clk [0];  assign n_so10 = \vin_valid [0];
    final: always @(posedge n_so18) ... <= ~(((~n_so39666 & ~n_so22) | ...  // capture_valid
           always @(posedge n_so18) ... <= ~(((~n_so412 & ~n_so22) | ...    // capture_word[0]
           assign n_so39666 = (~n_so4449 & n_so35);      // rst_n_out & vin_valid
           assign n_so18 = \pix_in_clk [0];  assign n_so35 = \vin_valid [0];
           assign n_so412 = \vin_data [0];

The bench drove ``vin_valid`` and ``vin_data`` with non-blocking
assignments right after that same ``pix_in_clk`` edge. In the final run
the valid flop took the old ``vin_valid`` (0) while the word flops took the
new ``vin_data`` (word 0 of the frame); in the synthesized run both took
the new values. The final run therefore lost the frame's first word, every
later word moved up by one, and the first write beat carried the wrong
encoded blocks. The fault is a race between the bench's drive and the
block's sampling edge. The simulator orders the two differently for the
two netlists, since their clock and data nets are built from different
chains of continuous assignments. The command's cell models and flattening
are not at fault: with the race removed, both netlists pass.

3. Fix
======

Commit c941005 gives the bench an input delay: every input reaches the
block 20 ps after the bench drives it, as it would from an outside
register. The memory model and the monitors take the resets as the block
sees them. A first scratch version delayed the inputs but not the memory
model's reset. Its reset_min run then failed at 13.835 ns
(``BREADY 0 RREADY 0 outside reset``), because the model counted edges from
a release that the block saw one edge later. Giving the model the delayed
reset cleared this.

4. Results
==========

The command's gate simulation on the unchanged R07 layout, with the fixed
bench (``signoff run --only gatesim``, 468 s)::

    PASS  gatesim      22 of 22 items passed, 468 s
            note: nothing fails under the pending row dholak_od:gatesim in signoff 1.6d:
            remove the row if its fault is mended

All 88 runs (11 runs, four starts each, on both netlists) end in
``BENCH PASS``. The bench on the RTL is unchanged: 17 of 17 items,
1124.7 Mpix/s. The gatesim row was taken off the pending list.
