baldock-brc interface
=====================

This is what is seen at the ports of ``brc`` and ``brc_lane``, at the
configuration registers, and wherever two requests meet on one address or
resource. Arithmetic and block timing are in the specification
(``doc/specification.rst``).

Top ports
---------

============== ====== ===== ========== =================================================
port           dir    width clock      function
============== ====== ===== ========== =================================================
core_clk       in     1                core clock, 1.0625 GHz
core_rst_n     in     1     async      core reset, active low
fclkN          in     1                forwarded clock of band N, 375 MHz, both edges
adcN_data      in     20    fclkN DDR  band N sample, I in 9:0, Q in 19:10
adcN_frame     in     1     fclkN DDR  marks the first sample of a block advance
adcN_rst_n     in     1     async      link reset of band N, active low
acqN_data      out    24    core_clk   output phase N, I in 11:0, Q in 23:12
acqN_valid     out    1     core_clk   acqN_data holds a sample
cmd_data       in     32    core_clk   configuration word
cmd_valid      in     1     core_clk   cmd_data holds a word
cmd_ready      out    1     core_clk   a word is accepted when cmd_valid and cmd_ready are high
status         out    8     core_clk   3:0 link up of band N, 7:4 sticky error of band N
scan_clk       in     1                shift clock, 100 MHz
scan_en        in     1     static     scan shift enable
test_mode      in     1     static     selects scan_clk and opens the scan outputs
scan_in        in     8     scan_clk   chain inputs
scan_out       out    8     scan_clk   chain outputs, low while test_mode is 0
============== ====== ===== ========== =================================================

Samples arrive centre-aligned, valid from 450 ps before to 450 ps after each
fclkN edge at the pin. The sample captured on the rising edge precedes the one
captured on the following falling edge. ``adcN_frame`` is high with the first
sample of each block advance, every 56 samples.

Output sample ``4i + N`` of each block appears on ``acqN_data``. The four outputs
move together: in every cycle either all four ``acqN_valid`` are high or none is.
A block gives 56 cycles with ``acqN_valid`` high, in one run, and blocks are at
least 64 cycles apart.

``acqN_data`` is 0 in every core_clk cycle in which ``acqN_valid`` is low, such
as during and after a core reset, between blocks, and after ``run`` falls once
the blocks already started have been output. Shift mode is not affected.

Configuration packets
---------------------

A packet is a header word and, for a coefficient write, data words. The opcode is
in bits 31:28 of the header. Bits not listed are ignored.

======== ============= ======================================================================
opcode   packet        header fields
======== ============= ======================================================================
0x1      coef write    5:0 start address, 14:8 entry count (1 to 64); then 8 words per entry
0x2      swap          0 swap the tables, 1 apply the shadow band enables and flips
0x3      control       3:0 band enable (shadow), 7:4 band flip (shadow), 8 run
0x4      status clear  3:0 clear the sticky error of band N
======== ============= ======================================================================

A coefficient entry is 256 bits sent as 8 words, bits 31:0 first. Entries go to
consecutive addresses from the start address, modulo 64. An entry is written
into the shadow table in the cycle after its eighth word is accepted.

A header with any other opcode, or a coefficient write with a count of 0 or over
64, is accepted and ignored, and the next word is taken as a header. A swap with
neither bit set does nothing.

Registers
---------

All registers reset to 0 on core reset.

================= ===== ==================================================================
register          width function
================= ===== ==================================================================
enable_shadow     4     written by control
flip_shadow       4     written by control
enable_pending    4     copied from enable_shadow when a swap with bit 1 is accepted
flip_pending      4     copied from flip_shadow when a swap with bit 1 is accepted
enable_active     4     band enables in use, from enable_pending when the swap applies
flip_active       4     band flips in use, from flip_pending when the swap applies
table_active      1     which coefficient macro is active, toggled when a swap with bit 0 applies
swap_pending      2     the select bits of the accepted swap, cleared when it applies
run               1     written by control, applies at once
sticky_error      4     set by the band's alignment error, framing error or down detection,
                        cleared by status clear
================= ===== ==================================================================

``status[3:0]`` reads 1 for a band whose link is up: both sides of its elastic
buffer are out of reset, it is enabled, and its framer is aligned to the markers.
``status[7:4]`` is ``sticky_error``.

The link bit is low from the third core_clk edge after the band's
``enable_active`` bit clears. After ``run`` falls, it is low from the 61st edge
on at the latest (the 62nd after the control packet is accepted), because the
framer completes a block that it is streaming into the FFT before it flushes.

Requests that meet
------------------

============================================ =======================================================
case                                         outcome
============================================ =======================================================
coef write header while a swap is pending    accepted, and cmd_ready is low from the cycle after
                                             it is accepted until the swap applies. The entries
                                             go to the new shadow table
second swap while a swap is pending          accepted, and cmd_ready is low from the cycle after
                                             it is accepted until the first applies. The second
                                             is then pending
control or status packet, swap pending       taken at once; control changes only the shadow
                                             registers, run and the pending copies are kept
ignored word while a swap is pending         accepted and ignored, and cmd_ready stays high
swap against correction reads                applies between two blocks: in the first cycle with no
                                             read window in progress, or between the last read of
                                             one block and the first of the next. A block never
                                             mixes tables, flips or enables
swap while the correction stage is idle      applies in the cycle after it is accepted
coef write into the table being read         cannot happen: writes go to the shadow macro only
last coef entry, then swap                   the entry is written before the swap can apply
bank write against its read                  never in one cycle: the read window of a bank starts
                                             64 cycles after its write window started
status clear against a new error             a status clear accepted at a core_clk edge clears
                                             the selected errors that status shows in the cycle
                                             after that edge. An error that first shows at a
                                             later edge is kept
packets during core reset                    none accepted: cmd_ready is low
first word after core reset                  cmd_ready is high from the second core_clk edge
                                             after core_rst_n rises, so a word offered from the
                                             rise on is accepted at the third. Both are one edge
                                             later if the rise falls in the recovery window of
                                             the reset synchronizer
band joining at a block boundary             admitted at a block_start whose window holds its
                                             block_ready, else it drops that block and retries at
                                             its next marker
band leaving at a block boundary             a block already started completes and takes part;
                                             later blocks read the band as zero
run falls in mid-block                       no new block_start; blocks already started are output
                                             whole
run rises                                    every band flushes its elastic buffer and rejoins at a
                                             following marker; no stale sample is output
core_rst_n alone, in mid-traffic             the whole recombiner resets, with both sides of every
                                             elastic buffer; outputs go quiet within the reset
                                             synchronizer's latency
adcN_rst_n alone, in mid-traffic             band N's link, read side and framer reset; a block of
                                             band N already in its FFT completes with zeros and reads
                                             as zero; other bands go on; band N rejoins at a marker
                                             after release
fclkN stops                                  band N is declared down after 160 cycles without a
                                             word, with its sticky error; the others go on
fclkN stops for less than the down limit     band N's block that the stop delays or cuts does
                                             not take part; band N rejoins at a block of the
                                             common marker; the others go on
block_start together with a flush            the block is streamed whole, then the framer
                                             flushes
============================================ =======================================================

Lane ports
----------

``brc_lane`` has these ports. Outputs come from registers. Inputs are
registered at the lane's side, apart from the ADC group and the two asynchronous
resets.

=============== ====== ===== ==========================================================
port            dir    width function
=============== ====== ===== ==========================================================
core_clk        in     1     core clock
fclk            in     1     this band's forwarded clock
scan_clk        in     1     shift clock
scan_en         in     1     shift enable
test_mode       in     1     test mode
scan_in         in     2     chain inputs
scan_out        out    2     chain outputs
core_arst_n     in     1     core reset, asynchronous, for the fclk reset synchronizer
core_srst_n     in     1     core reset from the top's synchronizer, synchronous
adc_rst_n       in     1     link reset, asynchronous
adc_data        in     20    ADC sample, DDR
adc_frame       in     1     frame marker, DDR
lane_index      in     2     the lane's number, tied at the top
band_enable     in     1     enable_active of this band
run             in     1     run
block_start     in     1     stream the ready block into the FFT
block_drop      in     1     consume the ready block without sending it
block_ready     out    1     56 samples from a marker and the sample after them are buffered
link_up         out    1     status link bit of this band
lane_error      out    1     one-cycle pulse on a framing error or down detection
bin_we          out    1     a bin is presented
bin_addr        out    6     its index
bin_data        out    28    its value
bin_ok          out    1     the block entered the FFT intact
own_data        in     28    own bin, from copy A
pair_data       in     28    paired band's mirror bin, from copy B
own_flip        in     1     exchange I and Q of own_data
pair_flip       in     1     exchange I and Q of pair_data
own_zero        in     1     own_data reads as zero
pair_zero       in     1     pair_data reads as zero
coef_data       in     64    Hd I, Hd Q, Hi I, Hi Q of this band
corr_data       out    32    correction output register
bfly_data       in     36    butterfly output for this lane's phase
bfly_valid      in     1     bfly_data holds bin bfly_index
bfly_index      in     6     its bin
acq_data        out    24    output sample, 0 while acq_valid is low
acq_valid       out    1     acq_data holds a sample
=============== ====== ===== ==========================================================

Lane timing at its ports, in core_clk cycles:

* ``bin_we`` is first high ``LANE_WRITE_DELAY`` cycles after the cycle in which
  ``block_start`` is high, and stays high for 64 cycles;
* ``own_data``, ``pair_data``, ``coef_data`` and their flags presented in cycle
  ``c`` give ``corr_data`` in cycle ``c + CORRECT_LATENCY``;
* ``bfly_data`` presented in cycle ``c`` enters the inverse-FFT input register
  at the end of cycle ``c + 3``;
* with the first bin of a block on ``bfly_data`` in cycle ``c``, output sample
  ``n`` is on ``acq_data`` in cycle ``c + 78 + n``;
* ``block_ready`` is low from the second cycle after ``block_start`` or
  ``block_drop``, and can rise again 60 cycles after ``block_start`` when the
  next block's samples are buffered, so blocks can start 64 cycles apart.

Both constants are in ``rtl/brc_pkg.sv``: ``LANE_WRITE_DELAY`` is 77
(``FFT_LATENCY`` of 74 plus the ``block_start`` input register, the framer's
feed register and the ``bin_*`` output register) and ``CORRECT_LATENCY`` is 4.
