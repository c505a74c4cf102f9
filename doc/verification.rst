baldock-brc verification
========================

Testbench
---------

The top-level testbench ``tb/brc_tb.sv`` drives ``brc`` (instance ``dut``)
at its ports only and compares every output sample with the bit-exact model
``model/brc_model.py``. It is written from the specification and the interface
specification, not from the RTL. A run is selected with ``+test=NAME`` and
reads three case files from ``tests/cases``, all written by
``model/gen_cases.py``:

================ ============================================================
file             contents
================ ============================================================
NAME_script.hex  the operations of the run, one 64-bit word each
                 (operation 63:56, band 55:48, field 47:32, value 31:0)
NAME_adc.hex     the stream length, then one word per stream index holding
                 the 21-bit sample of band b at bits 21b+20 to 21b
                 (frame bit 20, Q 19:10, I 9:0), 65,536 words at most
NAME_expect.hex  the number of expected blocks, then for each a header
                 (version 31:24, bands taking part 19:16, block k 15:0) and
                 its 224 output samples in output order
================ ============================================================

The files are regenerated with ``python3 model/gen_cases.py`` from the project
root in a few seconds. Each scenario is written once, in the generator, as a
list of operations. The generator derives from the same list which blocks,
configuration versions and sets of bands the run may produce, and writes the
model output of each.

Stimulus
~~~~~~~~

The core clock period is read from ``+period_ns``. Its edges are placed on an
absolute grid, so the mean period is exact at the 1 ps time precision. Each
band has its own fclk period, phase, drift and stream offset. The sample at
stream index ``i`` is centred on fclk edge ``i - offset``, with rising edges
at even edge numbers, so an odd offset puts the markers on falling edges.
Stream indices follow time. A stopped fclk or a link reset therefore loses the
samples of that time, and the stream resumes with current samples at the first
edge afterwards. A script can change the fclk periods in mid-run. The new
period applies from the next edge and the stream index goes on, so a faster
fclk brings the same stream sooner. A script can also leave out a number of
edges of one band's fclk from a given stream index on (operation SKIP, 0x34).
fclk then holds its level for those edges, and their samples are lost.

Each band carries two tones with uniform noise of 24 LSB. Markers are set at
``M_k = M0 + 56k`` in all bands, and block ``k`` holds ``s[M_k - 8]`` to
``s[M_k + 55]``. Coefficient tables have direct terms of 0.7 to 1.3 with a
phase ramp and image terms of 0.05 to 0.2 at random phase, so a wrong pairing,
flip or table shows in every bin.

Command words are sent from a queue. A word is held with ``cmd_valid`` high
until it is accepted, and idle cycles between words are drawn from a fixed
LFSR. Inputs are driven, and outputs sampled, at the falling edge of
``core_clk``.

Checks
~~~~~~

The monitor collects each run of ``acqN_valid`` into a block of 224 samples.
In every run:

* all four ``acqN_valid`` are equal in every cycle;
* every block has exactly 56 valid cycles, and block starts are at least 64
  cycles apart;
* every block equals an expected block, with ``k`` above that of the previous
  block and a version no lower;
* ``acqN_valid`` is never unknown, and ``acqN_data`` is exactly 0 in every
  cycle in which ``acqN_valid`` is low, an unknown value included (rule zero);
* ``scan_out`` is low;
* ``cmd_ready`` and ``acqN_valid`` are low from the fourth cycle of a core
  reset, ``cmd_ready`` rises within 6 cycles of its release, and the word
  offered during the reset is accepted in that first cycle;
* the script reaches its end before the watchdog time;
* on every fclk edge of a band, the word on its ADC pins is the one launched
  on the opposite edge half a period before, and every band is checked on both
  edges at least once.

The last item is the testbench assertion behind the same-edge setup exception
at the ADC ports. It reads the pins rather than the capture flops, because the
bench sees the design at its ports only, and ``adc_rx`` has no logic ahead of
its flops. That the flops use these words is shown by the bit-exact block
comparison. ``+adc_late`` makes the bench's ADC source one unit interval late,
and ``tests/test_adc_capture.py`` runs it to show that the assertion fires.

Checking starts four cycles into the first core reset, so no output is judged
before the reset has acted. A block cut by a core reset is discarded. Scripts
add these rules:

=============== ===============================================================
operation       rule
=============== ===============================================================
contiguous      each block has ``k`` one above the block before it
allow           the set of bands taking part is one of a list
grow            no band leaves the set of bands taking part
quiet           no ``acqN_valid`` at all
still           no ``acqN_data`` changes from the fifth cycle after the last
                valid cycle on, checked back to that cycle and then in every
                cycle
spacing         block starts exactly so many cycles apart
version         configuration version at least so high
blocks          at least so many blocks since a mark
last, next      bounds on ``k`` of the last block seen or of the next one
status          ``status`` under a mask equals a value, once
watch           the same in every cycle, and ``cmd_ready`` high in every cycle
ready           ``cmd_ready`` equals a value
wait index      fails when the stream is already further than allowed
gap             one band's fclk holds after its next rising edge, so that the
                next comes so many core_clk cycles later, with no sample lost.
                The band must stay up or be declared down as the window in the
                specification says, with its link bit low and its sticky error
                set on the 165th to 167th core_clk edge after the last rising
                edge
=============== ===============================================================

The zero rule is the interface's rule for ``acqN_data`` while ``acqN_valid`` is
low. ``tests/test_bench_rules.py`` applies
``tests/cases/acq_data/held_sample.patch`` to a copy of the RTL, with which
``end_discard`` shows its last sample on ``acqN_data`` while ``acqN_valid`` is
low, and requires the stop run to fail on the zero rule in all four lanes. On
``rtl/`` the same run must pass.

The still rule follows from the back-end clock gate. Output ``n`` of the
inverse FFT is due on ``acqN_data`` in cycle ``c + 78 + n``
(``doc/interface.rst``), so the last output of a block (``n = 63``) reaches
the output register four cycles after its last valid sample (``n = 59``).
Once that block has left and ``run`` is low, no block is in flight, the gate
is closed and the output register cannot change. The stop run sets the rule
after each stop and clears it before ``run`` rises. Because
``acqN_data`` is that register gated by ``acqN_valid``, it is 0 from the cycle
after the last valid sample, so a run that keeps the zero rule keeps the still
rule as well. Whether the back-end gate stays open after the last block cannot
be seen at the ports.

When a block matches nothing, the testbench prints the nearest expected block
and its first differing sample with lane and index ``n``.

Runs
~~~~

================ ===================================================================
run              content
================ ===================================================================
workload         Four bands at 375 MHz with their own phases, 30 to 80 ppm of
                 drift and markers on both edge types, band 2 flipped. About 45
                 blocks, all bands in every block and no block missing, with
                 ``status`` at 0x0F and ``cmd_ready`` high throughout. It gives
                 the activity for power.
capacity         fclk at 476 MHz, faster than the lanes. Once a backlog has built
                 up, eight block advances after ``run`` rises, blocks start
                 exactly 64 cycles apart. It prints
                 ``FIGURE capacity_gsps``, 224 samples per block over the time
                 between first valid cycles, which must be at least 3.718.
join             All links released one after another while ``run`` is high.
                 Band 3 arrives 2 cycles late on its cable and band 1 drifts by
                 500 ppm. Bands join one at a time and all take part once settled.
resets           Core reset in the middle of an output block, with a new table
                 and flips after it. Then a link reset of each band 24 cycles
                 after its block entered the FFT. That block reads the band as
                 zero, the other bands go on, and the band rejoins. Last, fclk0
                 stops one sample after a marker edge and a core reset follows
                 while it is stopped. Band 0 times out after the bring-up, its
                 error is cleared, and its clock returns at a midpoint. No
                 sample captured before the reset may reach the buffer, so band
                 0 rejoins with no sticky error.
stop             ``run`` falls while a block enters the FFT. That block is output
                 whole, and the output then stays quiet with ``status`` at zero.
                 After 1200 cycles ``run`` rises, and the first block is the first
                 that can follow the flush. Three more stops of about 600 cycles
                 follow, each after seven blocks, so the back-end clock gates
                 close four times in one run. A fifth stop comes while the
                 first block after a rise enters the FFT, so that block reaches
                 the butterfly alone, with no earlier block in the back end,
                 and only the back-end tail keeps the gate open until it
                 arrives. After each stop ``acqN_data`` must hold still (rule
                 still).
faults           fclk stops for 520 cycles on bands 1 and 2, then on bands 0 and 3.
                 The links of bands 0 and 3 are reset and released while their fclk
                 is still stopped, and both link bits stay low until the clocks
                 return, because a write side cannot leave reset without its clock.
                 Band 1 then gets two markers at wrong counts, the second just after
                 it has realigned, and three markers of band 3 are missing, so that
                 its search runs out. Each band is declared down or loses alignment
                 with its sticky error, reads as zero until it has realigned and
                 rejoins, and status clear removes the error. Band 3 also reads as
                 zero in the block before its first missing marker, because that
                 block is not followed by a marker.
                 Two short stops follow, each in block ``k`` of one band, with
                 the other three bands watched for an error or a lost link. Band
                 1's fclk stays low after the falling edge that takes
                 ``M_k + 58`` and rises again 104 edges after the one that took
                 ``M_k + 57`` (SKIP of 102 edges, about 147 cycles, 102 samples
                 lost). That is longer than the 12 cycles that the
                 framer takes for a stop and shorter than the timeout, so block
                 ``k`` of band 1 is late for its marker. The bands taking part
                 are 1101 in blocks ``k`` to ``k + 3``, 1101 or all four in
                 ``k + 4`` to ``k + 6`` and all four from ``k + 7``, and band 1
                 ends with its link up and its sticky error set. Then band 3's
                 fclk misses one period, which loses ``M_k + 55`` and
                 ``M_k + 56``, a stop too short to be seen. Band 3's block ``k``
                 is not intact, so the bands taking part are 0111 in block
                 ``k``, 0111 or all four in ``k + 1`` to ``k + 3`` and all four
                 from ``k + 4``, and band 3 ends with its sticky error. Last,
                 the fclk of bands 1, 2, 3 and 0 in turn misses 56 edges after
                 ``M_k + 48``, ``M_k + 49``, ``M_k + 50`` and ``M_k + 51``, so
                 it stops low, high, low and high, exactly one block advance is
                 lost and the marker count holds. Block ``k + 2`` of that band
                 would hold one to four samples from before the stop, so the
                 band reads as zero in blocks ``k`` to ``k + 2``, all four take
                 part from ``k + 3``, the link stays up and the other bands
                 show no error. These parts follow the specification's rules
                 for a shorter stop of fclkN (Framing).
meets            Two sweeps of 24 rounds, with command words sent back to back.
                 Each round offers a packet 5 to 16 cycles after the last sample
                 of a block reaches band 0's pins, stepping one cycle a round,
                 twice over, so that one round of each sweep meets the cycle in
                 which the scheduler decides to start that block. In the first
                 sweep the packet is a control packet with ``run`` at 0, and the
                 block is the third after ``run`` rose. It comes out whole
                 and correct or not at all, the blocks before it come out in
                 order, and the output then stays quiet. In the second, after
                 ``run`` rises with shadow enables 1101, the packet is a swap of
                 the enables, which removes band 1, and the block is the first
                 after the rise. It takes part whole with all four bands or
                 without band 1, and the next two without band 1. Band 1 is
                 enabled again while ``run`` is low.
                 Both sweeps check the rule that a ``block_start`` meeting a flush
                 is streamed whole and the flush follows (specification,
                 Framing).
skew             Bands 1 and 2 arrive 32 cycles late, outside the window. They keep
                 their links, take part in no block and raise no error. A marker
                 at a wrong count on each of them later sets its sticky error,
                 although neither band is running.
config           Malformed packets first (opcodes 0, 5 and 15, counts 0, 65 and
                 127), a table written in two wrapping packets with ignored header
                 bits set, and the swap right after the last coefficient word.
                 Then a new flip with its table in one swap, a control packet while
                 that swap is pending and a coefficient write held behind it, a
                 swap of enables alone that disables band 3, a swap that enables
                 it again with another flip and table, and two pairs of swaps back
                 to back, sent at two points of the output block so that one pair
                 meets a read window.
overflow         All fclk at 2.0 ns for 16 block advances, then at 2.151 ns, which
                 brings exactly what back-to-back blocks take, for 20 more. Every
                 buffer is held at about 60 of its 64 words, and nothing may be
                 lost: all bands take part in every block, blocks start exactly
                 64 cycles apart during the hold, and ``status`` stays at 0x0F.
                 Then band 0 alone and after it band 3 alone is enabled with every
                 fclk at 1.6 ns. The buffer of the enabled band overflows, its
                 sticky error is set, and each of its blocks takes part or reads
                 as zero. With fclk back at 2.666 ns and all bands enabled, every
                 band rejoins and matches the model.
sweep            All fclk at 2.823 ns, exactly three core cycles, with phases that
                 keep every fclk edge over 100 ps from a core_clk edge, so the
                 timing repeats from block to block. In each of 20 rounds bands 0
                 and 2 get a link reset in one block and bands 1 and 3 two blocks
                 later, band b at input cycle ``46 - 16b + r`` of round ``r``.
                 Input cycle 0 is the first FFT input of the block, which the run
                 places 12 cycles after the sample that follows the block is
                 sent, and the RTL meets that to the cycle. Together the bands
                 move the reset one cycle at a time from two cycles before the
                 first input to two after the last, band 0 from cycle 46 to 65.
                 A block whose input the reset meets reads that band as zero, and
                 each pair rejoins after its release at a midpoint. A block that
                 no band starts does not come out, so blocks need not be
                 contiguous.
timeout          Band 0 alone, with fclk at 2.823 ns, exactly three core cycles,
                 and its rising edges 105 ps after a core_clk edge, so a gap of
                 ``n`` cycles holds exactly ``n`` core_clk edges. Its fclk holds
                 six times, with rising edges 158 to 163 cycles apart (rule gap).
                 158 must keep the band up and 163 must declare it down. Those
                 between may do either, and the run prints each outcome. In the
                 RTL the band stays up after gaps of up to 160 cycles and is
                 declared down, on edge 165, after those of 161 and more.
                 ``tests/test_bench_rules.py`` shows the run failing on RTL
                 whose timeout counts 157 or 163 cycles.
================ ===================================================================

Every run starts with the bring-up sequence (coefficients, control with
``run`` low, swap, control with ``run`` high), with its first command word
offered while ``core_rst_n`` is still low. A lost or repeated command word
shifts every later coefficient, so each run also checks the command stream.
A buffer macro written and read in one cycle cannot be seen at the ports. The
capacity run requires instead that every back-to-back block equals the model.

Expected outcomes
~~~~~~~~~~~~~~~~~

Where the specification leaves the exact block open, the expected blocks allow
each outcome that it permits, within these bounds:

* after a flush or link reset at stream index ``I``, the first block that can
  take part is the one after the first marker at or after ``I - 16``;
* a joining band takes part from the second block after that one at the
  latest;
* a block that is streaming into the FFT when its band meets a marker fault may
  take part or read as zero;
* a block whose band's link is reset in the last 8 cycles of its FFT input or
  after it, as the sweep run places that input, may take part or read as zero;
* a block started before a swap that disables its band, or in the cycle in
  which the swap applies, may still take part;
* a block whose start is decided in the cycle in which ``run`` falls comes out
  whole or not at all;
* while ``run`` is low every framer flushes, so every link bit of ``status``
  is low and no sticky error is set;
* while a buffer overflows, each block of its band may take part or read as
  zero.

Only one band is enabled while its buffer overflows. A band that realigns after
a lost word is offered the block at its next marker, and with a backlog that is
not the block the other bands start next, so the specification gives no common
block for several overflowing bands. Every fclk changes together, so the
streams keep the same block numbers for the bands that join afterwards.

Known limits
~~~~~~~~~~~~

* The assertion in ``block_buffers`` that no macro is read and written in one
  cycle is checked whenever the synchronous reset is high. Simulated from an
  all-ones start, the RTL reads it high before the first reset has acted, so
  the assertion fires at time 0. The sign-off gate simulation runs netlists,
  which have no assertions, and the RTL runs start from zeros.
* A flush moves the elastic buffer's read pointer by more than one Gray step.
  The write side can then see a wrong read pointer for one fclk cycle, and a
  word written just after the flush can be lost. The framer searches for a
  marker after every flush, so such a loss never reaches a block, but no run
  provokes it on purpose.
* The last part of the resets run has its point only while the marker after
  which fclk0 stops is still in the capture registers, which depends on band
  0's phase and offset. The run does not check that it is, so a change of
  either must be followed by a mutant run.
* The sweep run places the first FFT input of every block 12 cycles after the
  sample that follows the block is sent, and moves its resets across the input
  from there. The run does not check that the RTL keeps this latency, so a
  change of the latency from the ADC pins to the FFT, or of the run's clocks
  and phases, must be followed by a mutant run.
* The meets run does not check that one of its rounds meets the start
  decision. A change of the latency from the ADC pins to the scheduler, or of
  the run's clocks and phases, must be followed by a check that the rounds
  still cover the decision.
* The sign-off crossing check does not judge Gray coding. The lane's unit
  bench ``tests/unit/lane_fifo_tb.sv`` checks that each pointer changes one
  bit at a time.

Unit benches
------------

Three scripts run the unit benches under ``tests/unit``, and CI runs all
three (step ``unit``):

* ``tests/unit/run.py``: the FFT, IFFT, bin correction, polyphase twiddle and
  end discard against vectors that it writes from the model into
  ``tests/cases/unit_*.hex`` on every run (Icarus Verilog);
* ``tests/unit/lane_run.sh``: the elastic buffer (``lane_fifo_tb``) and the
  lane's front end from the ADC pins to the bin window (``lane_frame_tb``,
  with the kit's cell models for the clock gates and muxes);
* ``tests/unit/top_run.sh``: the command decoder, the scheduler and the top
  with stub lanes (Verilator).

Two expectations predated release 1.3 and failed on its RTL until they were
brought to the rules: ``lane_frame_tb`` read a block whose following sample
is no marker as intact (specification, Framing: such a block is reported not
intact), and ``end_discard_tb`` expected ``acq_data`` to keep its last sample
while ``acq_valid`` is low (interface: it is 0 then). With the present
expectations each bench fails on the RTL before commit ``4eb22ec``
(``lane_frame_tb``: window 36 ``bin_ok 1, expected 0``; ``end_discard_tb``:
99 errors) and passes on the present RTL.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic at each level and runs the twelve runs above on each. The lane's mutants
are placed in ``u_lane0`` of the same bench. Mutants proved equivalent are
replaced by new draws and are not counted. At each level at least 26 of 30 and
14 of 20 must be caught. The checks are ``signoff run signoff/brc_lane.toml
--only bench,mutants`` and ``signoff run signoff/brc.toml --only
bench,mutants``.

Mutations that change no port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following mutations leave every port unchanged, so no bench can catch
them. The check counts such a mutant as a survivor unless its proofs settle
it as equivalent.

* ``timer_bank[1]`` stuck at 1 in ``block_buffers``. The two write-window
  timers are loaded in turn at each ``block_start``, each with the current
  ``bank_pointer``. ``timer_next`` and ``bank_pointer`` both reset to 0 and
  both toggle at every ``block_start``, so they are always equal and timer 1 is
  only ever loaded with bank 1. Its bank is read only while the timer is busy,
  which it is only after such a load, so its reset value is never read.
* ``back_active`` stuck at 1 in ``lane_control``. ``back_active`` masks the inverse FFT's
  ``out_valid`` on its way to ``acq_valid``. ``lane_control`` counts a block in
  ``back_blocks`` from the cycle after its first bin reaches the lane until its
  last inverse-FFT output, so in every cycle in which ``out_valid`` is high the
  back-end gate is open and was open in the cycle before, and ``back_active``
  is high. The gate closes only after the edge that clears ``out_valid`` at a
  block's last output, so the value it holds is low. A core reset clears the
  count and ``out_valid`` together, with the gate open.
* ``back_tail != 0`` stuck at 1 in the back-end gate enable of
  ``lane_control``. The gate then never closes. With no block in the back end
  the inverse FFT runs as it does between blocks while ``run`` is high,
  ``acq_valid`` stays low and ``acq_data`` is 0, so only the power changes.
* Bit 1 of the inverse FFT's output count (``out_index`` in ``ifft``) inverted
  before its increment. The count runs 0, 3, 2, 1, 4, 7, 6, 5 and so on, so
  every group of four keeps its indices. End discard keeps whole groups
  (``n = 4`` to 59), and the data follows the pipeline and not the count, so
  ``acq_valid`` and every valid sample are unchanged. The count reaches 63 two
  outputs early, so ``out_valid`` falls, and the back-end block count steps
  down, two cycles early, while ``acq_valid`` is low and ``acq_data`` is 0.

Survivors
~~~~~~~~~

========= ============ ============ ============================================
level     all          control      survivors
========= ============ ============ ============================================
brc_lane  30 of 30     17 of 20     90, 97 and 107 (control)
brc       29 of 30     17 of 20     14 (all), 95, 105 and 109 (control)
========= ============ ============ ============================================

The numbers are those of the sign-off run in ``runs/release_1_3.rst``. Top 14,
95, 105 and 109 are the four mutations above, in that order (95 and 105 in
``u_lane1``, 109 in ``u_lane3``). The lane's three change a port, or leave it
as it is, in ways that the bench cannot tell from the RTL:

* Lane 90, bit 2 of the state that the framer's ``WAIT`` takes for a late
  block stuck at 0. The code of ``DROP`` becomes that of ``SKIP``. The two
  share one branch of the state machine, and neither ``aligned``,
  ``ready``, the feed nor any other branch tells them apart, so the late
  block is consumed exactly as in the RTL. The mutant changes no port.
* Lane 97, bit 4 of the front-end flight count decrement stuck at 1. The count
  never returns to zero, so the front-end gate of lane 0 stays open after its
  first block. The framer of a disabled band flushes in every cycle and its FFT
  is idle, so what changes is ``corr_data`` of a band that takes part in no
  block, which the butterfly drops, and how full the elastic buffer of a
  disabled band gets before it is enabled again. The latter can move the
  block at which the band rejoins, within the bounds that the specification
  allows.
* Lane 107, the enable, timeout and word conditions of ``timeout_hit`` stuck at
  1. The idle count stops at 160 once the band is down, so the mutant acts
  only when a word arrives, or the band is disabled, in exactly the cycle in
  which the count reaches 159. It then declares the band down after 160
  core_clk edges between rising edges of fclk, where the RTL needs 161. Both
  lie inside the window that the specification gives for the synchronizer
  (more than 158 and less than 163 cycles), so the timeout run accepts either.
  With the mutant on, that run prints band 0 down after its gap of 160 cycles,
  with the link bit and the sticky error on edge 165 as in the RTL, and passes.

The effects of mutants 90 and 97 are read from the RTL. Those of mutant 107 are
from the timeout run with the mutant on (``+signoff_mutant=107`` on the bench
that ``signoff run signoff/brc_lane.toml --only mutants`` builds).

Reset simulation
----------------

``scripts/reset_x_check`` simulates ``brc`` from the RTL in four states with
Icarus Verilog (``tb/reset_x_tb.sv``), through a power-up reset and a core
reset in mid-run, with every fclk running, random samples with markers, and
no command. In every cycle from the fifth on, ``status``, ``acqN_valid`` and
``scan_out`` must be 0, and ``cmd_ready`` must be known, low while the reset
is held and high from the second core_clk edge after its release. With
``--acq-data-zero``, as ``make signoff`` runs it, every ``acqN_data`` must be
exactly 0 as well. The check exits with 1 on a miss and with 2 when it cannot
run. ``tests/test_reset_x.py`` applies
``tests/cases/acq_data/held_sample.patch`` to a copy of the RTL and requires
the check to fail on all four ``acqN_data``, and requires it to pass on
``rtl/``.

Scan
----

``scripts/scan_shift_check`` shifts a pattern through every scan chain of the
placed netlists. It writes Verilog from ``build/brc_lane/3_place.odb`` and
``build/brc/3_place.odb`` with OpenROAD (other databases with ``--lane-db`` and
``--top-db``) and simulates ``brc``, with the lane netlist in each of its four
lane instances, together with one more ``brc_lane`` on its own.
``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` high, holds
``core_clk`` and every ``fclk`` low, releases every reset and runs ``scan_clk``
at 10 ns. Every clock mux therefore selects ``scan_clk``, and every clock gate
passes it because its test enable is ``scan_en``. ``scan_in`` changes and ``scan_out`` is
sampled at the start of each cycle, with the rising edge at 3 ns and the
falling edge at 8 ns. The 21 falling-edge capture flops of ``adc_rx``, which
follow the first clock branch of lane chain 0 (``flow/common/scan.tcl``), then
take their bit in the same cycle as a rising-edge flop would.

Each chain receives a one, 63 zeros and a random word 64 bits longer than the
longest chain. The measured length is the number of cycles after which the
whole stimulus appears on ``scan_out``, true or inverted, and it must appear
exactly once. The stitched length is counted in the netlist from ``scan_in`` to
``scan_out`` through scan inputs, buffers and lane macros. The kit's scan cells
(SDFHx1, SDFLx1) have only an inverting output, so the expected polarity is the
parity of the scan cells and inverters on that path. No inverter is stitched in,
so a chain of odd length comes out inverted. The check fails (exit 1) when a
chain is cut, when its measured length or polarity differs from the stitched
one, or when a scan flop lies in no chain. It exits with 2 when it cannot run.

================== ============== ========= ======== ======== ========
chain              through        own flops stitched measured polarity
================== ============== ========= ======== ======== ========
``brc`` 0, 2, 4, 6 lane chain 0   81        4368     4368     true
``brc`` 1, 3, 5    lane chain 1   81        4369     4369     inverted
``brc`` 7          lane 3 chain 1 75        4363     4363     inverted
``brc_lane`` 0                    4287      4287     4287     inverted
``brc_lane`` 1                    4288      4288     4288     true
================== ============== ========= ======== ======== ========

Top chain ``k`` runs through chain ``k % 2`` of lane ``k / 2`` and then through
its own share of the top's 642 scan flops, which the floorplan check reports
alone (81 in chains 0 to 6, 75 in chain 7). Its length is therefore that share
plus 4287 or 4288 lane flops. All 8575 scan flops of the lane and all 642 of the
top lie in a chain. The synchronizer flops (30 ``DFFHQNx1`` and 4
``DFFASRHQNx1`` per lane, 2 ``DFFASRHQNx1`` in the top) are plain flops outside
the chains.

The simulator is Verilator, with the kit's combinational cell models read from
the platform at run time. The kit's sequential cells are primitive tables,
which Verilator updates as blocking events, so a flop on a short clock branch
shifted straight into its neighbour on a longer one and the lane chains
measured 2164 and 2136. ``tb/scan_shift_cells.sv`` therefore models the five
sequential cells of the netlists (SDFHx1, SDFLx1, DFFHQNx1, DFFASRHQNx1, ICGx1)
with nonblocking updates. Icarus Verilog with the kit's own models gave the
correct lane lengths but shifted about 4 cycles per second on the lane alone,
against 8930 cycles for the top. The lane is verilated once, as a hierarchical
block shared by its five instances. A run from new netlists took 138 to 159 s
(build 123 to 141 s, shift 12 to 16 s). A run with unchanged netlists reuses
the build and takes about 18 s.

``tests/test_scan_shift.py`` runs the check on the placed databases, on a copy
of the lane database in which ``tests/cases/scan_shift/tie_lane_link.tcl`` ties
the scan input of the 100th flop of lane chain 1 low, and on a missing
database. The broken copy must fail lane chain 1 and top chains 1, 3, 5 and 7
(``scan_out[1]`` of the lane holds 1 from cycle 4189 on), and leave the other
chains passing.

The simulation is zero-delay and two-state, and it does not capture. Hold
between flops on different clock branches is therefore not checked here, but
by the shift mode of the timing sign-off. Where a chain passes from ``fclk``
flops to ``core_clk`` flops, or from a lane into the top, a lockup latch
passes the data half a cycle late, and the simulation traces through it and
models it as a latch open while its clock is low. In CI the databases are
placed but have no clock tree, so the clock buffers of clock tree synthesis
are not in the simulated netlist there. ``make signoff`` runs the check on
the final databases.

CI runs the check on the lane's globally placed database and the placed top.
The failure case of ``tests/test_scan_shift.py`` builds a second netlist, which
takes about three minutes, so that test is run by hand
(``python3 -m pytest tests/test_scan_shift.py``) and not in CI.

Coverage
--------

From RTL freeze on, CI runs the sign-off command's coverage check with the
bench at both levels (``--only lock,design,bench,coverage``, mutants at the
top). Lines and branches must each reach 90%.

Flat timing and targets
-----------------------

``scripts/flat_timing`` links both levels' final netlists in OpenSTA with the
top's parasitics and four copies of the lane's, and times the functional and
shift modes at SS and FF, one session each, under the top's constraints in
``constraints/``. The lanes' own crossings between fclk and core_clk are
bounded in ``constraints/brc.func.sdc`` as in the lane's constraints: one
core_clk period (941 ps) with the clock latency ignored, and no hold check.
The bound applies only where ``u_lane0`` is hierarchical, that is, when the
chip is timed flat, because through the lanes' views these paths lie inside
the lanes. An unannotated net fails the run. ``scripts/targets`` measures what
the sign-off command does not: lane utilization, the plain channels, the SLVT
share of each level, core_clk and fclk insertion and skew, the per-lane
capture report and the sum of both levels' IR drop, read from the sign-off
reports. Both exit with 1 on a miss
and with 2 on anything they cannot read. ``tests/test_flat_timing.py`` and
``tests/test_targets.py`` show each kind of failure on small hand-written
cases in ``tests/cases/flat`` and ``tests/cases/targets`` (a slow lane path, a
lane net without parasitics, functional constraints without the crossing
bound, a 13 um channel, an IR sum over the limit, a late data lane).
``make signoff`` runs both scripts on the final databases.
