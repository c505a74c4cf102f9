baldock-brc specification
=========================

The recombiner takes the four frequency bands of one oscilloscope input
channel, each sampled by its own harmonic-mixing ADC pair, and rebuilds one
wideband complex signal by overlap-save convolution in the frequency domain.
Each band is transformed by a 64-point FFT and corrected bin by bin for its own
response and for the image that leaks in from its paired band. The four
corrected spectra are the 256 bins of one output transform, with output bin
``k = 64q + m`` taken from bin ``m`` of band ``q``.

The 256-point inverse transform is split by decimation in time. With ``Y_q[m]``
the corrected bin ``m`` of band ``q``, output sample ``x[4r + p]`` is the
64-point inverse DFT over ``m`` of ``W256^(-m*p) * B_p[m]``, where

.. math::

   B_p[m] = \sum_{q=0}^{3} j^{q p} \, Y_q[m]

The band butterfly computes ``B_p[m]`` for ``p = 0`` to ``3``. Lane ``p`` then
applies the twiddle ``W256^(-m*p)``, a 64-point inverse FFT and the end
discard, and produces the output samples ``4r + p``. A block holds 64 samples
per band, 8 carried over from the previous block and 56 new ones. After the
inverse transform 4 samples are discarded at each end of each lane's block,
which leaves 56 output samples per lane and block (overlap-save with discard at
both block ends, after *Frequency-domain chromatic dispersion equalization
using overlap-add methods*, section on overlap-save, and *Frequency-domain
equalization for coherent optical transmission*, section on overlap and
impulse-response length).

``W_N = exp(-j 2 pi / N)`` throughout. Bands are numbered 0 to 3, lane ``N``
serves band ``N`` and also produces output phase ``p = N``. The paired band of
band ``b`` is ``b xor 1`` (bands 0 and 1, bands 2 and 3).

Levels and units
----------------

``brc_lane`` is the band lane partition, hardened once and placed four times
(``u_lane0`` to ``u_lane3``). ``brc`` is the top. SRAMs, clock gates, clock
multiplexers, synchronizers and reset synchronizers sit behind wrapper modules.

========== ================ ==========================================================
level      module           function
========== ================ ==========================================================
brc_lane   adc_rx           DDR capture of 20 data lanes and frame, pairing into words
brc_lane   elastic_buffer   asynchronous FIFO of two-sample words, fclk to core_clk
brc_lane   block_framer     marker alignment, block_ready, overlap store, FFT feed
brc_lane   fft              streaming 64-point forward FFT, radix-2^2 SDF
brc_lane   bin_correct      direct and image correction, flip exchange
brc_lane   poly_twiddle     ``W256^(-m*p)``, three-stage complex multiplier
brc_lane   ifft             streaming 64-point inverse FFT, radix-2^2 SDF
brc_lane   end_discard      drops 4 samples at each block end, output register
brc        block_buffers    16 x fakeram7_64x28 and their read and write control
brc        coef_tables      2 x fakeram7_64x256, active and shadow
brc        band_butterfly   4-point inverse DFT across bands for each bin
brc        block_scheduler  block_start and block_drop for all lanes, admission
brc        cmd_decoder      configuration packets, control and status registers
========== ================ ==========================================================

Throughput
----------

A block is issued at most every 64 core_clk cycles, so the capacity is
``4 * 56 / (64 * 0.941 ns) = 3.719 GS/s``. The ADCs deliver
``4 * 750 MS/s = 3.0 GS/s``, so the lanes are busy about 81% of the time. The
transform length is the package parameter ``POINTS``. It is 64. A length of 32
(3.19 GS/s) was the fallback if the first synthesis had come out too large.
It would need a radix-2 tail stage in both transforms and is not built.

Number formats
--------------

All values are two's complement. A complex value is stored with I in the low
half and Q in the high half.

=================== ======== ===========================
value               width    layout
=================== ======== ===========================
ADC sample          2 x 10   I in 9:0, Q in 19:10
FFT bin, buffer     2 x 14   I in 13:0, Q in 27:14
coefficient         2 x 16   Q2.14, 1.0 = 16384
correction output   2 x 16   I in 15:0, Q in 31:16
butterfly output    2 x 18   I in 17:0, Q in 35:18
twiddle output      2 x 18
output sample       2 x 12   I in 11:0, Q in 23:12
=================== ======== ===========================

Two operators define every rounding and overflow in the datapath:

* ``rnd(v, s) = floor((v + 2^(s-1)) / 2^s)``, rounding half up, for ``s > 0``;
* ``wrap(v, w)``, the value of ``v`` modulo ``2^w`` read as a ``w``-bit two's
  complement number.

Both act on I and Q separately. Products and sums between the listed points
are exact. A complex product is ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.

Twiddle tables
~~~~~~~~~~~~~~

The transforms use 14-bit twiddles scaled by 4096,

* ``tw64(e) = (floor(cos(2 pi e / 64) * 4096 + 0.5), floor(-sin(2 pi e / 64) * 4096 + 0.5))``,

which is ``W64^e``. The inverse transform uses the conjugate ``(c, -s)``. The
polyphase twiddle uses 16-bit values scaled by 16384,

* ``tw256(e) = (floor(cos(2 pi e / 256) * 16384 + 0.5), floor(sin(2 pi e / 256) * 16384 + 0.5))``,

which is ``W256^(-e)`` with ``e = (m * p) mod 256``. The tables in
``rtl/brc_twiddle_pkg.sv`` are written by ``model/gen_twiddles.py``.

Forward FFT
~~~~~~~~~~~

The FFT follows the radix-2^2 decimation-in-frequency decomposition in three
butterfly pairs. For a sequence ``u`` of length ``L`` (64, 16 or 4) and
``c = 0`` to ``L/4 - 1``, one pair computes

* ``A = u[c] + u[c + L/2]``, ``B = u[c + L/4] + u[c + 3L/4]``,
* ``C = u[c] - u[c + L/2]``, ``D = u[c + L/4] - u[c + 3L/4]``,
* ``y(0,0)[c] = A + B``, ``y(0,1)[c] = A - B``, ``y(1,0)[c] = C - jD``, ``y(1,1)[c] = C + jD``.

Sequence ``y(k1,k2)`` feeds the output bins ``k1 + 2 k2 + 4 k'``, where
``k'`` is the bin index of the next, four times shorter, transform. Between
pairs each ``y(k1,k2)[c]`` is multiplied by ``W_L^(c (k1 + 2 k2))``, taken
from ``tw64`` as ``e = (64 / L) c (k1 + 2 k2)``.

================================ ===================================== =======
point                            value                                 width
================================ ===================================== =======
input                            ``x[n]``, the 64 block samples        10
pair 1 output (L = 64)           exact                                 12
twiddle 1                        ``wrap(rnd(y * tw64(e), 12), 13)``    13
pair 2 output (L = 16)           exact                                 15
twiddle 2                        ``wrap(rnd(y * tw64(e), 12), 15)``    15
pair 3 output (L = 4)            exact                                 17
bin ``X[k]``                     ``wrap(rnd(v, 2), 14)``               14
================================ ===================================== =======

The FFT therefore computes ``X[k] = DFT64(x)[k] / 4`` within the twiddle
rounding. A complex input with ``|x| <= 512`` cannot overflow at any point. An
input whose I and Q both sit near full scale with opposite phase can exceed the
14-bit bin range, which then wraps.

Bins leave the FFT in bit-reversed order, one each cycle, and are written to the
block buffers with the bin index ``k`` as address, so their order is free.

Inverse FFT
~~~~~~~~~~~

The inverse FFT takes its input in bit-reversed order, ``Z[bitrev(c)]`` at
count ``c``, and gives natural-order output. It follows the radix-2^2
decimation-in-time decomposition, the transpose of the forward one. For
``N`` (64, 16 or 4), write ``m = m1 + 2 m2 + 4 m'`` and
``n = n' + (N/4) n2 + (N/2) n1``. The four inverse transforms of length ``N/4``
over ``m'`` are ``G(m1,m2)[n']``. Each is multiplied by
``W_N^(-n' (m1 + 2 m2))`` (for ``N = 4`` the factor is 1 and ``G`` is the input
itself), giving ``H(m1,m2)[n']``. Then, with
``P = H(0,0) + H(0,1)``, ``Q = H(0,0) - H(0,1)``,
``R = H(1,0) + H(1,1)``, ``S = H(1,0) - H(1,1)``:

* ``z[n'] = P + R``, ``z[n' + N/2] = P - R``,
* ``z[n' + N/4] = Q + jS``, ``z[n' + 3N/4] = Q - jS``.

======================================= ========================================= =======
point                                   value                                     width
======================================= ========================================= =======
input ``Z[m]``                          twiddle output                            18
stage A, the 16 transforms of length 4  exact                                     20
twiddle A (``N = 16``)                  ``wrap(rnd(G * conj(tw64(4e)), 12), 20)`` 20
stage B, the 4 transforms of length 16  ``wrap(rnd(v, 2), 20)`` of the exact sum  20
twiddle B (``N = 64``)                  ``wrap(rnd(G * conj(tw64(e)), 12), 20)``  20
stage C, the transform of length 64     exact sum, then ``wrap(rnd(v, 2), 12)``   12
======================================= ========================================= =======

with ``e = n' (m1 + 2 m2)`` in each twiddle. The inverse FFT computes
``z[n] = IDFT64(Z)[n] / 16`` (unnormalized inverse DFT) within rounding, so a
full-scale band-centre tone of amplitude 511 leaves it with amplitude 511.

Correction
~~~~~~~~~~

Lane ``b`` forms, for each bin ``m`` in read order,

.. math::

   Y_b[m] = \mathrm{wrap}(\mathrm{rnd}(H_d X_b[m] + H_i \overline{X_p[-m]}, 14), 16)

with ``X_b[m]`` the own bin, ``X_p[-m]`` the paired band's mirror bin
(``-m`` modulo 64), and ``H_d``, ``H_i`` the direct and image coefficients of
band ``b`` at address ``m``. A bin of a flipped band has its I and Q exchanged
before use (see `Flipped bands`_). A bin that reads as zero (see `Block flow`_)
enters as 0.

Band butterfly and twiddle
~~~~~~~~~~~~~~~~~~~~~~~~~~

``B_p[m] = Y_0 + j^p Y_1 + j^(2p) Y_2 + j^(3p) Y_3``, exact in 18 bits, where a
band that does not take part in the block contributes 0. Multiplying by ``j``
maps ``(a, b)`` to ``(-b, a)``. Lane ``p`` then forms
``Z_p[m] = wrap(rnd(B_p[m] * tw256(m p mod 256), 14), 18)``. Lane 0 uses
``tw256(0) = (16384, 0)``, so its product is exact.

End discard
~~~~~~~~~~~

Of the 64 inverse-FFT outputs ``z[n]`` of lane ``p``, those with ``n = 4`` to
``59`` are sent in order on ``acqp_data``, one each cycle with ``acqp_valid``
high. All four lanes send their sample ``n`` in the same cycle, so output
sample ``4 (n - 4) + p`` of the block's 224 appears on ``acqp_data``.

``acqp_data`` is 0 in every cycle in which ``acqp_valid`` is low. The
inverse-FFT output is registered on the gated back-end clock, and
``acqp_data`` is that register gated by ``acqp_valid``, so the acquisition
memory sees a fixed value on an idle bus and the 96 north data outputs do not
toggle between blocks.

Flipped bands
~~~~~~~~~~~~~

A flipped band is one whose ADC pair delivers the conjugate of the band signal,
``x = conj(s)``, whose spectrum is the band spectrum reversed and conjugated:
``X[m] = conj(S[-m])``. Its bins are read at address ``-m`` (mod 64) in place of
``m``, and its I and Q are exchanged at the lane's exchange input, which gives
``j * S[m]``. The factor ``j`` (and ``-j`` on the image term) is absorbed in the
coefficients. The same holds for the paired read: a flipped paired band is read
at ``m`` in place of ``-m``, with I and Q exchanged. Address reversal and
exchange both belong to the correction read, so a flip takes effect for every
bin of a block at once.

Block flow
----------

Framing
~~~~~~~

The ADCs mark the first sample of every block advance (``POINTS - 8 = 56``
samples) on the frame lane. The marked samples of all bands are simultaneous.
Block ``k`` of a band consists of the 8 samples before marker ``k`` and the 56
from marker ``k`` on. Its FFT input is ``x[n] = s[M_k - 8 + n]`` for
``n = 0`` to ``63``, where ``M_k`` is the index of the marked sample.

A lane's framer consumes the sample stream from its elastic buffer and keeps the
last 8 consumed samples in its overlap store. After a flush it discards samples
until it sees a marker (``aligned``). It then raises ``block_ready`` when the 56
samples that start at the next marker and the sample after them are in the
elastic buffer, so the overlap store always holds the 8 samples before that
marker. On ``block_start`` it
streams the 8 stored samples and the 56 new ones into the FFT on 64 consecutive
cycles. On ``block_drop`` it consumes the 56 samples without sending them. Either
way it then expects the next marker exactly 56 samples later. A ``block_start``
that reaches the framer in the same cycle as a flush (``run`` falling, the band
disabled, its down detection) is taken first. The block is streamed whole and
the flush follows once its last sample is consumed.

A marker at any other count, or no marker within 112 samples, is a framing
error. It sets the band's sticky error, clears ``aligned`` and restarts the
search. A block that is being streamed into the FFT is still completed. A marker
inside it sets the sticky error at once and the block is reported not intact,
but ``aligned`` and the link bit fall only once its last sample is consumed. A
block whose following sample is not a marker is also streamed and reported not
intact, and its framing error is raised once its last sample is consumed.

No new word for 160 core_clk cycles (two marker periods at 750 MS/s) declares
an enabled band down, with its sticky error, until words arrive again. Each rising
edge of fclkN writes one word, and the count restarts once the new write
pointer has passed its two-flop synchronizer into core_clk. The pointer reaches
the first stage within one core_clk period (the crossing's maximum delay of
941 ps), and the first stage can resolve a change one edge late, so it takes
the pointer on the first, second or third core_clk edge after the fclkN edge.
A gap between rising edges of fclkN of at most n cycles holds at most n
core_clk edges, one of at least n cycles holds at least n, and each end of the
gap can be seen up to two edges late. At the pins the limit is therefore a
window, with the insertion delays of fclkN and core_clk in the lane taken as
equal:

============================================ ===============================
rising edges of fclkN                        band
============================================ ===============================
at most 158 core_clk cycles apart            stays up
more than 158 and less than 163 cycles apart stays up or is declared down
no rising edge for 163 cycles or more        declared down
============================================ ===============================

A band that is declared down shows it in ``status`` (link bit low, sticky error
set) from the 165th to the 167th core_clk edge after its last rising edge of
fclkN, so no earlier than 164 and no later than 167 cycles after that edge.
The lane's ``link_up`` falls and its ``lane_error`` pulses one edge earlier.
The sticky error is set once, when the band is declared down, and a status clear
removes it while the link bit stays low.

A shorter stop of fclkN loses the band's samples of that time, because the other
bands' markers go on. Up to four samples from before the stop are still in
``adc_rx`` when fclkN stops, and they reach the framer only after it returns.
These are the two samples of the registered word, which the elastic buffer
writes on the next rising edge, and one sample in the capture flops if fclkN
stopped high or two if it stopped low. The framer takes 12 core_clk cycles
without a new word for a stop. By the same count as above, rising edges of fclkN
at most 10 cycles apart are never taken for one, and 15 or more apart always
are. On a stop the framer counts the samples that it holds or that wait in the
elastic buffer, and four more for ``adc_rx``. A block that holds one of them,
its 8 overlap samples included, is late for its marker. The framer consumes it
as on ``block_drop`` and raises no ``block_ready`` for it, so the band leaves
the running set with its alignment error while the other bands go on. This holds
whatever the number of samples lost, a whole number of block advances included.
Because the level at which fclkN stopped is not seen in core_clk, the first
sample after a stop with fclkN high is counted as well. That sample is taken on
a falling edge, so where markers are taken on falling edges, a block that begins
with it is dropped although it is whole. The band stays up. Once the samples
lost in the stop break the marker count, it takes a framing error, aligns again
and joins at a block of the common marker. If the count holds, the band joins at
the first block that holds no counted sample. A stop too short to be seen loses
at most 8 samples. The block that they cut then holds a marker inside it or is
followed by a sample that is not a marker, so it is reported not intact, and its
``block_ready`` is at most about 12 cycles late, inside the window.

The framer flushes (empties the elastic buffer and restarts the search) when the
band is enabled, when ``run`` rises, and when the band's link leaves reset.
While ``run`` is low, or the band is disabled, the framer flushes continuously,
so no stale sample survives a stop.

Elastic buffer
~~~~~~~~~~~~~~

Each fclk cycle delivers one word of two samples, the one captured on the
rising edge first, each with its frame bit (42 bits). The buffer holds 64 words.

The depth follows from the worst case of one band. A block is ready when 56
samples from its marker and the sample after them are stored. The scheduler
waits up to 16 cycles for the other bands, the synchronizer adds 3 cycles and
the registered ready and start add 2, so about 21 cycles pass before the stream
starts, in which ``21 * 0.706 = 15`` more samples arrive at 750 MS/s (``0.706``
samples per core cycle, with 100 ppm of fclk drift negligible here). The peak is
therefore about 72 samples, or 36 words. A joining band that drops a block consumes it at two
samples per cycle while the next one arrives at 0.706 per cycle, so the dropped
block and the next block together stay under 112 samples (56 words). 64 words
cover both, with the remaining 8 words as margin. A write into a full buffer is
lost, which breaks the marker count and so shows as a framing error.

Scheduling and admission
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler sees each lane's ``block_ready`` and keeps the set of running
(admitted) bands. A band is eligible when it is enabled, ``run`` is high and its
link is up.

* A window opens at ``t0``, the first rise of ``block_ready`` of a running band,
  or of any eligible band when none is running.
* ``block_start`` goes to every lane whose ``block_ready`` is high, in one cycle,
  once every eligible band is ready or 16 cycles have passed since ``t0``, and
  at least 64 cycles have passed since the last ``block_start``.
* The lanes started form the new running set. A running band that was not ready
  leaves the running set. Only a band that is still eligible gets the alignment
  error.
* A band whose ``block_ready`` is high while no window is open, and for which no
  window opens within 16 cycles, gets ``block_drop``. It tries again at its next
  marker.

So a band that joins is admitted at the first block whose ready falls in the
window of the running bands, and a late band waits the full window before the
others go ahead. Blocks of all admitted bands therefore start at the same marker.
This relies on the spare time of 750 MS/s input, at which a block advance takes
about 79 core_clk cycles and the 15 beyond the 64 of a block make up the wait.
With faster fclk, up to the capacity, the set of running bands must not change.
No band may then be enabled or disabled, have its link reset, lose its fclk or
take a framing error.

Block buffers
~~~~~~~~~~~~~

Each band has a ping and a pong bank, each in copy A and copy B
(``fakeram7_64x28``, 16 macros). Each block is written to the write bank, which
alternates at every ``block_start``. The write window of a block starts
``LANE_WRITE_DELAY`` cycles after its ``block_start`` and lasts 64 cycles. Each
cycle the lane presents one bin with its index, which is written at that address
into both copies of the band's write bank.

The read window of a bank starts exactly 64 cycles after its write window
started. It lasts 64 cycles and reads at ``m = bitrev(count)``. Every bin is thus
written before it is read, and a macro is never read and written in one cycle,
even with blocks 64 cycles apart. Lane ``b`` reads its own bin ``m`` from copy A
of band ``b`` and the mirror bin ``-m`` of its paired band from copy B of that
band. Both addresses are reversed for a flipped band.

A band takes part in a block when it was started at that block's ``block_start``
and its lane reported the block intact (``bin_ok``). Otherwise both of its reads
give zero and its correction output is replaced by zero in the butterfly. A band
that is disabled, was not admitted, or whose link was reset while the block
entered its FFT therefore reads as zero.

Coefficient tables
~~~~~~~~~~~~~~~~~~

Two ``fakeram7_64x256`` macros hold the active and the shadow table. Word
``m`` holds, for band ``b``, bits ``64b+15:64b`` Hd I, ``64b+31:64b+16`` Hd Q,
``64b+47:64b+32`` Hi I and ``64b+63:64b+48`` Hi Q. All lanes read address ``m``
of the active table in the cycle in which their bins are read. Coefficient
writes go only to the shadow table.

Cross-band path
~~~~~~~~~~~~~~~

From each lane's correction output register to every lane's inverse-FFT input
register there are exactly five register stages, equal for all 16 pairs:
correction output register (cycle 0), butterfly register in the top (cycle 1),
twiddle input register (cycle 2), two multiplier stages (cycles 3 and 4) and the
inverse-FFT input register (cycle 5).

Configuration
-------------

Configuration arrives as packets on the 32-bit ``cmd_data`` stream. Packet
formats, registers and the outcome of every request that can meet another are in
the interface specification (``doc/interface.rst``). In outline:

* coefficient writes fill the shadow table;
* a swap packet selects the tables, the shadowed band enables and flips, or
  both, and takes a copy of the shadowed enables and flips when it is accepted;
* what a swap selects applies together at the next correction-stage block
  boundary, or at once when the correction stage is idle;
* while a swap is pending, coefficient writes and a second swap are held off;
  control and status packets are not;
* ``run`` applies at once.

Clocks, resets and modes
------------------------

=========== ======================= ================= ===========================================
clock       source                  period            reaches
=========== ======================= ================= ===========================================
core_clk    north pin, chip PLL     0.941 ns          top registers and SRAMs, each lane's core side
fclk0..3    south pin of each band  2.666 ns ±300 ppm that band's adc_rx and buffer write side, both edges
scan_clk    north pin               10 ns             every scan flop in mode shift
=========== ======================= ================= ===========================================

The rules of the block flow assume fclk within this tolerance, and `Scheduling
and admission`_ gives the limit for faster fclk up to the capacity. The fclk
clocks are asynchronous to core_clk and to each other. Modes are
``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1,
scan_en = 1). Each level muxes scan_clk onto each of its clock roots when
test_mode is 1 (top: core_clk; lane: core_clk and fclk).

Each lane gates its front end (elastic buffer read side through bin_correct)
with a clock gate that is open while the band is enabled, while a block is still
in its FFT or correction stage, and while the lane or its link is in reset. Its
back end (poly_twiddle to end_discard) has a second gate, open while ``run`` is
high, while a block is still in flight, and during reset. ``acqN_valid`` comes
from a flop on the ungated clock, so it is low whenever the back end is gated.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously, released through the top's
synchronizer and passed to the lanes as a synchronous reset. ``adcN_rst_n``
resets band N's link (adc_rx and the write side of its elastic buffer) through
the lane's own fclk reset synchronizer. Both sides of an elastic buffer are
always reset together: ``core_rst_n`` also enters every band's fclk reset
synchronizer, and ``adcN_rst_n``, synchronized into core_clk, also resets that
band's read side and framer. All other flops have a synchronous reset or none,
because the kit has no scan flop with an asynchronous reset.

A link reset does not stop a block that has entered the FFT. The FFT completes it
with zero samples, and the lane reports it as not intact, so the band reads as
zero for that block and the other bands go on.

Crossings
~~~~~~~~~

=============================== ============== =====================================
signal                          scheme         bound
=============================== ============== =====================================
write pointer, fclk to core     Gray, 2 flops  max delay 0.941 ns
read pointer, core to fclk      Gray, 2 flops  max delay 0.941 ns
FIFO words                      qualified      by the synchronized write pointer
write side out of reset         2 flops        a level, into core_clk
core_rst_n, adcN_rst_n          reset sync     asynchronous assertion
=============================== ============== =====================================

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in the constraints carries its reason beside it. A false path
inside one clock also needs a proof.

===================== ============== ============================================ ============================
exception             applies to     reason                                       proof
===================== ============== ============================================ ============================
ADC same-edge setup   func, both     a sample launched on one fclk edge is        testbench assertion
                      levels         captured on the opposite edge, so setup      (``tb/brc_tb.sv``)
                                     from an edge to the same edge through the
                                     ADC ports is cut
reset inputs          both modes,    max delay 941 ps and no hold, because the    not needed (unclocked ports)
                      both levels    resets enter reset synchronizers and only
                                     their skew to the release is bounded
scan inputs           func, both     max delay 941 ps and no hold, because        not needed (unclocked ports)
                      levels         scan_en is 0 and the scan inputs reach no
                                     flop's state
fclk and core_clk     func, lane     max delay 941 ps and no hold, because Gray   not needed (between clocks)
                      and flat top   pointers and the words they qualify pass
                                     two-flop synchronizers
first stages          shift, lane    no hold to ``*meta*_sync_reg``, because      ``scripts/sync_cone_check``
                      and flat top   these plain flops are outside every chain
                                     and what they capture reaches scan flops
                                     only at D, which scan_en deselects
functional inputs     shift, lane    not timed, because they reach only scan      ``sync_cone_check --ports``
in shift              (ADC ports     flops' D inputs, which scan_en deselects     (``scripts/``)
                      also at top)
===================== ============== ============================================ ============================

In shift mode scan_clk drives both the fclk and the core_clk trees, so a
synchronizer's first stage is timed for hold against a launch on the other
tree. That hold is not judged in this mode. The top's shift constraints name
the same flops in every lane (``u_lane*/*meta*_sync_reg``), and only while the
lanes are linked flat (``scripts/flat_timing``), because elsewhere the top
sees each lane through its timing view. The top's own reset synchronizer
(``u_reset_sync``) keeps its hold check.

``scripts/sync_cone_check`` reads the lane's flat netlist with the pin
directions and functions of the kit's Liberty files. From every
``*meta*_sync_reg`` flop, or with ``--ports`` from the input ports named, it
follows the fan-out and judges every pin that the fan-out reaches:

================================== ============================================
pin reached                        judgement
================================== ============================================
input of a combinational cell      followed to the cell's outputs
any input of a flop without scan   followed to its outputs, except its clock
D of a scan flop                   end, if its SE comes from scan_en through
                                   buffers and its Liberty next state with SE
                                   at 1 follows SI alone
enable of a clock gate             end, if the gate's test pin comes from
                                   scan_en through buffers
SI, SE or clock of a scan flop     fault
clock of any flop or clock gate    fault
any pin of a latch                 fault
output port (scan_out included)    fault
================================== ============================================

A first stage must itself be a flop without scan pins. A cell that is in no
Liberty file read (other than unconnected tap, fill and decap cells), a cell
of unknown behaviour, an unparsed line and a netlist without a first stage
fail the check. On the lane's final netlist of the first pass (run
``lane_final_from_droute``) it found 17 first stages, whose fan-out passes 18
flops without scan and ends at the D input of 316 scan flops and at the
enables of 64 clock gates, with no fault.

Lane boundary
-------------

Every lane port is registered on the lane side, except the ADC group, which goes
straight to the capture flops, and the asynchronous resets, which go to reset
synchronizers. Ports are listed in ``doc/interface.rst``.

Lane utilization
----------------

The lane utilization is the area of the lane's standard cells and well taps
over its core area, the bounding box of its rows (110.376 x 127.440 um,
14,066.3 um2). Macros and the fill and decap cells (masters ``FILLER*`` and
``DECAP*``) are left out. It is judged on the final database and must be at
most 58%. The flow computes it in ``core_utilization``
(``flow/common/report.tcl``), as do ``scripts/targets`` on the final database
and ``scripts/check_floorplan.py`` on the placed lane.

The stages after placement add cells, so the placed lane is held to the final
limit less the growth from placement to the final stage in the lane's last
run, the fourth pass (``runs/lane_fourth_pass.rst``):

============== ======================= =========== ===================================
stage          run                     utilization growth (points)
============== ======================= =========== ===================================
placement      ``lane_fourth_place``   55.0%
clock tree     ``lane_fourth_cts``     57.3%       2.3, of which 0.6 are the 1,204 hold buffers
global route   ``lane_fourth_grt``     57.4%       0.1
final          ``lane_fourth_final``   57.4%       0, the repair after routing swaps
                                                   flavours only
============== ======================= =========== ===================================

The placed lane must therefore be at most 58.0 - (57.4 - 55.0) = 55.6%
(``PLACEMENT_GROWTH`` in ``scripts/check_floorplan.py``). The first run that
set the bound grew from 59.1% placed to 63.7% final, before the scan chains
were ordered by clock branch and the area changes of the later passes
(``runs/lane_utilization_attempt2.rst``, ``runs/lane_utilization_attempt3.rst``)
took out most of the hold buffers and the oversized repair buffers.

Accuracy
--------

The end-to-end error is measured on the reference model with ideal
coefficients (``H_d = 16384``, ``H_i = 0``) and no flips, over 12 consecutive
blocks. A complex tone is placed in one band, and the other bands carry zeros.
Band ``q``'s ADC stream is the wideband tone shifted down by ``q * 750 MHz`` and
sampled at 750 MS/s, so a tone at bin ``m`` of band ``q`` is the output tone at
bin ``64q + m`` of 256 at 3 GS/s. The stream is
``511 exp(j (2 pi m n / 64 + 0.3))``, with ``n`` counted from the first sample
of the first block, whose marker is at ``n = 8``, and its I and Q are rounded
half up and clipped to 10 bits. The error of each lane is taken against the
ideal wideband tone and given as SNR in dB. All four bands give the same
figures within 0.2 dB, so one row stands for every band. The last column
repeats the measurement with floating-point arithmetic after the ADC
quantization.

========================== ====== ====== ====== ====== ====== ========== ========
tone position              ``m``  lane 0 lane 1 lane 2 lane 3 all lanes  floating
========================== ====== ====== ====== ====== ====== ========== ========
near centre, on a bin      31     61.2   57.2   57.4   57.4   58.0       62.7
near centre, between bins  31.5   60.6   33.5   30.5   33.4   33.5       33.5
0.4 bin above lower edge   0.4    59.8   10.7   7.7    10.7   10.7       10.7
0.4 bin below upper edge   63.6   60.1   -0.1   -3.1   -0.1   -0.1       -0.1
========================== ====== ====== ====== ====== ====== ========== ========

Lane 0 samples at the bands' own sampling instants, where the sum of the bands
is exact for any signal, so only rounding remains. Lanes 1 to 3 interpolate
between those instants from the 64-bin spectrum of each band, which is
circular. A tone on a bin is periodic in the block and is rebuilt within
rounding. A tone between bins leaks into the bins at the far end of its band,
and the butterfly places them a band width away from where they belong. Near
the upper edge the nearest bin of a tone is bin 0 of its own band, so the
error is as large as the tone. Near the lower edge the largest bins are 0 and
1, which are placed correctly, and the error is smaller. Fixed-point rounding
costs about 5 dB against the floating figure where the structure itself is
accurate. The coefficient tables can taper the edge bins where band-edge
signals matter.

The image term is shown with a tone at bin 12 of band 0 whose mirror image
leaks into band 1. Band 1's stream is ``0.1 exp(0.7j)`` times the conjugate of
band 0's unrounded tone (an image at -20 dB), rounded and clipped the same way.
The coefficients of bands 0 and 1 are ``H_d = 1 / (1 - |e|^2)`` and
``H_i = -e / (1 - |e|^2)`` with ``e`` the leak factor, rounded to Q2.14.

========================= ====== ====== ====== ====== =========
case                      lane 0 lane 1 lane 2 lane 3 all lanes
========================= ====== ====== ====== ====== =========
no leak, ``H_i = 0``      63.3   57.4   58.6   59.4   59.2
leak, ``H_i = 0``         20.0   20.1   20.0   20.0   20.0
leak, matching ``H_i``    57.5   57.2   57.6   56.6   57.2
========================= ====== ====== ====== ====== =========

The matching image coefficient removes the image down to the rounding floor.
The remaining 2 dB against the case without leak is the quantization noise of
band 1's stream, which now reaches the output.

Both tables are printed by ``python3 model/accuracy.py``.
