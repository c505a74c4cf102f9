Sign-off logic checks ahead of the routed databases
===================================================

Run on the lane's global-route database (``build/brc_lane/5_1_grt.odb``) and on
the top's clock-tree database (lanes from their clock-tree views), with
configurations that differ from ``signoff/*.toml`` only in ``files.odb`` and
``files.synth`` and have no GDS. They show what a full run would find in the
logic checks before the layouts are done. Commits 10d79dd, 3447370 and d995d44
hold the fixes.

Lane: crossings and equivalence
-------------------------------

``signoff run ... --only structure,crossings,equiv,rtl,gatesim,size``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 57 s
   FAIL  crossings    1 of 2 items passed, 120 s
           fail unlisted/func: 8085 crossings with no [[crossing]] entry
   FAIL  equiv        3 of 5 items passed, 263 s
           fail outputs: 2 of 98 outputs differ from the synthesised netlist: scan_out[0], scan_out[1]
           fail registers: 8575 of 8610 registers' next states differ from the synthesised netlist
   FAIL  gatesim      0 of 18 items passed, 516 s
           fail synth/test=workload: fails from ones: %Error: block_buffers.sv:162: Assertion failed in brc_tb.dut.u_buffers
   FAIL  rtl          3 of 5 items passed, 545 s

Diagnosis and fixes:

- The configuration had no ``[[crossing]]`` entry. Of the 8,085 crossings,
  8,064 are the elastic buffer's words into the framer's queue, 14 the two
  Gray pointers, one the write side's reset level into core_clk, and six the
  two reset inputs. Each now has an entry (synchroniser, qualified, reset),
  as ``doc/specification.rst`` (Crossings) plans them; the write side's
  reset level joins that table.
- Scan muxes and ``scan_out`` exist only after stitching: an ``[[inserted]]``
  entry holds ``scan_en`` at 0 and leaves the scan ports out of the
  comparison.
- From all ones, the top's clock (the lane bench runs the top's RTL around the
  lane netlist) had an edge at time 0 before the reset input had cleared
  ``rst_n``, and the bank assertion in ``block_buffers`` judged the start
  state. The assertion now leaves the edge at time 0 out; synthesis ignores
  assertions, so no netlist changes.

Afterwards, on the same database: crossings 6 of 6, equiv 5 of 5 (103 s and
97 s), design 14 of 14 and gatesim 18 of 18 (405 s).

Top: netlist names, crossings and equivalence
---------------------------------------------

.. code-block:: text

   ERROR structure    0 of 1 items passed, 5 s
           error run: yosys exited with 1: .../layout/final.v:25038: ERROR: Cannot add cell
           `\core_clock_mux_load' because a signal with the same name was already created

The top's clock structure (``flow/brc/clock.tcl``) gave each new buffer's
output net the buffer's own name. The nets now end in ``_y``. With the 99 nets
of the trial database renamed the same way:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   FAIL  equiv        4 of 6 items passed, 42 s
           fail registers: 642 of 644 registers' next states differ from the synthesised netlist
   FAIL  crossings    1 of 2 items passed, 55 s
           fail unlisted/func: 26 crossings with no [[crossing]] entry

With the top's entries (reset synchronizer; reset inputs into the lanes' own
synchronizers and the scan links as ``other``, which sign-off prints as not
verified) and the same ``[[inserted]]`` entry: equiv 6 of 6, crossings 5 of 5.

Scan shift check in CI
----------------------

The CI run of commit daf8a6f failed in ``scan_shift``:

.. code-block:: text

   %Error: make -C .../build/scan/verilator -f Vscan_shift_tb_hier.mk -j 4 ... hier_build exited with 2
   SCAN-SHIFT FAIL: cannot run, verilator build failed

A passing build log showed ``verilator -f .../Vbrc_lane__hierMkArgs.f`` started
twice at once: Verilator's hierarchical makefile names the block's two outputs
(``Vbrc_lane/brc_lane.sv`` and ``Vbrc_lane/Vbrc_lane.mk``) in one rule, so a
parallel make verilates the block twice into one folder, and the build fails
now and then (a CI trial on this machine had failed in the same step). The
check now has Verilator write the makefiles only, verilates the block alone,
and then runs the parallel build (commit e3fe78a); the log shows one
verilation of the block, and the ten chains pass (2 min 54 s).
