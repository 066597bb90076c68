Mistletoe-DSC specification
===========================

The Mistletoe-DSC is the depth-segment combiner of the photon-counting CT module
processor. It takes four lanes of detector event words from the readout
aggregator, merges Compton-scatter partners, and counts the surviving events per
pixel segment and energy bin. At the end of each frame it turns the counts into
dead-time corrected, weighted pixel words and sends them east. Beside the counts
it estimates accidental coincidences per segment with a delayed compare, for the
downstream randoms correction (the method of *Développement d'un système
d'acquisition pour le scanner TEP animal de l'Université de Sherbrooke*,
section 2.1).

The block is built in IHP SG13G2 for a ``clk_core`` of 115.2 MHz (8.68 ns) and is
hardened at two levels. The lane partition ``dsc_lane`` is placed four times
(``u_lane0`` at the north to ``u_lane3`` at the south), and each copy serves one
lane and 32 strips. The top ``dsc_top`` holds the four lanes, the AHB-Lite slave,
the frame sequencer and the pixel datapath. All 14 memories are the two-port
macro ``RM_IHPSG13_2P_512x32_c2_bm_bist``, three in each lane and two in the
top, each used through the wrapper ``dsc_sram_512x32``.

The ports and registers are specified in *Mistletoe-DSC ports and registers*.
The chip integrator's notes are in *Mistletoe-DSC integration notes*. This
specification describes release 1.2, and section Changes after release 1.0 gives
what differs from the first release.


Data flow
---------

The aggregator offers one 40-bit word per lane per cycle over valid/ready. Lane
k takes strips 32k to 32k+31. Inside a lane the words pass five units from west
to east:

#. ``dsc_lane_input`` registers the word, checks its kind and strip, and drops
   what does not belong to the lane.
#. ``dsc_event_fifo`` absorbs bursts in a 512-word SRAM and keeps frame markers
   in a small queue beside it.
#. ``dsc_window`` holds the items of the last ``WINDOW_DEPTH`` cycles in flops,
   merges scatter partners and finds delayed matches. ``dsc_accidental`` counts
   those matches per segment.
#. ``dsc_counter`` increments the bin counters of each event that leaves the
   window, in one of two SRAM banks that swap at each frame marker.
#. ``dsc_drain`` streams the closed bank to the top and clears it behind
   itself.

In the top, ``dsc_ahb_slave`` and ``dsc_core_access`` carry AHB-Lite accesses
from ``hclk`` to the ``clk_core`` side, where ``dsc_config`` holds the
configuration. ``dsc_sequencer`` waits until all four lanes have closed the same
frame and drains them in turn. ``dsc_pixel_path`` applies the dead-time and
weight tables, sums the eight segments, and ``dsc_pixel_output`` sends one
64-bit word per strip, 128 per frame.


Formats
-------

Lane word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - [39:38]
     - kind
     - 0 event, 1 frame marker, 2 and 3 reserved (dropped and counted)
   * - [37:32]
     - reserved
     - ignored
   * - [31:25]
     - strip
     - global strip, 0 to 127
   * - [24:22]
     - segment
     - depth segment, 0 to 7
   * - [21:20]
     - bin
     - energy bin, 0 to 3
   * - [19:0]
     - timestamp
     - in ticks of 1/16 of a ``clk_core`` period (0.5425 ns), modulo 2^20

The in-lane strip is ``strip[4:0]``. Words within one lane arrive in timestamp
order. The aggregator guarantees this, and the compares in the window rely on
it. Timestamps wrap after 2^20 ticks (568.9 us), and every lag below is taken
modulo 2^20 as an unsigned number.

A frame marker (kind 1) carries in bits [7:0] the number, modulo 256, of the
frame that it closes. Its other bits are ignored, and a marker is never dropped
because of its strip field.

FIFO word
~~~~~~~~~

A FIFO word is bits [31:0] of an event's lane word. Markers are not written to
the FIFO SRAM.

Counter word
~~~~~~~~~~~~

Each bank holds 512 words of two 16-bit bin counters. The word address is
``{strip[4:0], segment[2:0], bin[1]}`` and ``bin[0]`` selects the half. Bins 0
and 2 are in bits [15:0] and bins 1 and 3 in bits [31:16]. A counter saturates at
65535. A drain sends the words in address order, 16 words per strip.

Pixel word
~~~~~~~~~~

A pixel word carries four 16-bit pixel counts, ``P_0`` in bits [15:0], ``P_1``
in [31:16], ``P_2`` in [47:32] and ``P_3`` in [63:48]. A frame has 128 words in
global strip order 0 to 127, with lane 0's strips first, and ``east_last``
marks the 128th.


Lane partition
--------------

Input
~~~~~

``west_data`` and ``west_valid`` are registered, and a word transfers when
``west_valid`` and ``west_ready`` are both high at a clock edge. Events for the
lane's strips and all markers go on to the FIFO. A word of a reserved kind or an
event for another lane's strip is dropped and counted in ``status_dropped``,
which saturates at 65535.

``west_ready`` is registered and therefore falls early by the words already in
flight. The value loaded at edge k+1 is high only when all of these hold:

* ``cfg_enable`` is 1, and the lane is out of reset and past the 512-cycle bank
  clear,
* at most 509 events are in the FIFO SRAM, because up to three more can still
  be written (the word in the input register and the words accepted at edges k
  and k+1),
* the marker queue count after edge k, plus 1 if ``west_ready`` was high at k,
  is at most 1. The queue then has room for the two markers that can still
  arrive.

A marker that goes straight to the window, with the queue empty and every
earlier event already in the window, takes no queue entry. In normal streaming
with the FIFO empty, ``west_ready`` therefore never falls. Apart from a core
reset, no accepted word is lost.

Event FIFO and marker queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events are written on port A of the FIFO SRAM and read on port B. Four
prefetch slots and an output stage of flops give one word per cycle despite the
one-cycle read, and a bypass carries a word straight to the output stage when
the FIFO is empty. With the FIFO empty, a word accepted at edge t is loaded into
window entry 0 at edge t+2.

Markers wait in a two-entry flop queue that keeps, for each marker, the 10-bit
write count at which it arrived and its frame number. A marker leaves in order
when the 10-bit read count reaches its write count, which keeps its place among
the events. The output stage offers one item per cycle to the window (an event,
a marker or nothing), and it stops when the window stops.

Each event carries a bank tag, the parity of the markers released before it.

Window
~~~~~~

The window is a shift register of ``WINDOW_DEPTH`` entries, entry 0 the newest.
It advances every cycle unless a stall stops it (see Bank close, stall and
drain), and the item at the FIFO output enters at entry 0. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - kind
     - bubble, event, absorbed or marker
   * - strip, segment
     - in-lane strip (5 bits) and segment (3 bits)
   * - bin
     - for an event that has absorbed partners, the highest bin of its chain
   * - timestamp
     - 20 bits, a marker keeps its frame number here
   * - tag
     - bank tag
   * - closed
     - set by any later marker
   * - offset
     - for an absorbed entry, the distance to its survivor, or 31 once the
       survivor has left

The rules below use the offset as a 5-bit distance with 31 for a survivor that
has gone. The RTL may hold the same information in another form, for example
as a one-hot vector of distances.

Two entries are neighbours when their in-lane strips and their segments each
differ by at most one, and not both by zero. Two hits on one pixel segment are
therefore never merged, and a partner in another lane is not seen.

When an event E with timestamp t enters, the window applies these rules in the
same cycle:

#. **Prompt compare.** A partner of E is an entry X that is an event or absorbed
   entry, is not closed, is a neighbour of E, and has a lag
   ``(t - t_X) mod 2^20`` of at most W (``cfg_window``). The compare is
   one-sided because entries are never newer than E.
#. **Oldest partner.** Of several partners the oldest (highest index) is taken,
   P. If P is an event, P is the survivor S. If P is absorbed, its survivor is
   at index P + P.offset, since both have shifted together since P entered. If
   that index is ``WINDOW_DEPTH`` or more, or P.offset is 31, the survivor has
   left the window and there is none.
#. **Absorption.** The survivor S, if there is one, takes the higher of its
   bin and E's bin. E enters entry 0 as an absorbed
   entry with its own strip, segment and timestamp, and with offset S's index
   plus one (its index after the shift), saturated to 31. Without a survivor the
   offset is 31. An absorbed entry never counts, but a later hit next to it is
   absorbed too.
#. **No partner.** E enters as an event.
#. **Delayed compare.** E is compared with every entry X that is an event or
   absorbed entry, is not closed and is a neighbour, for a lag in [D, D+W],
   that is ``((t - D) - t_X) mod 2^20 <= W`` with D = ``cfg_delay``. Any match
   adds one, and at most one per E, to the accidental counter of E's segment.
   This is done for every entering event, absorbed or not.

A chain of hits, each a neighbour within the window of an earlier one, thus
counts once, at the highest bin seen while its first event is still in the
window. A later member whose survivor has already left is absorbed without a
survivor, because the chain has already been counted.

A marker entering the window sets the closed bit of every entry, so no event
matches across a frame boundary, however many markers are in the window. A
marker and an event never enter in the same cycle.

The window holds the items of the last ``WINDOW_DEPTH`` cycles, and an entering
event E is compared with all ``WINDOW_DEPTH`` of them, including the one that
leaves at the edge at which E enters. With delivery at the real-time rate of 16
ticks a cycle the oldest entry lies about 16 x ``WINDOW_DEPTH`` ticks back. The
history limit keeps one cycle of that as margin for the spread of timestamps
against arrival:

* W + D <= 16 x (``WINDOW_DEPTH`` - 1), which is 368 ticks (200 ns) for the
  chosen depth of 24,
* D > W, so that the delayed interval does not overlap the prompt one.

The AHB slave refuses a WINDOW write that breaks either rule.

An item leaving entry ``WINDOW_DEPTH`` - 1 goes to the counter. An event,
whether it has absorbed partners or not, counts with its bin and tag. Absorbed entries and bubbles do
not count, and a marker passes on as a marker.

Accidental counters
~~~~~~~~~~~~~~~~~~~

``dsc_accidental`` has eight 24-bit counters, one per segment, which saturate at
2^24 - 1. When a marker enters the window the eight counts are copied to eight
snapshot registers and the counters restart from zero. The snapshot readable
over AHB is thus the accidental count of the most recent frame whose marker has
entered the window. The snapshot registers load at the edge after the marker
enters the window. ``acc_count`` shows the snapshot selected by ``acc_sel``, two
cycles after ``acc_sel`` changes. The counters stop while the window is
stalled. A reset clears counters and snapshots.

Counter
~~~~~~~

The event's tag selects the bank. The tagged bank is read on port A and written
on port B, in a read-modify-write that turns around in one cycle:

#. The read address is presented on port A at edge r.
#. The read data is registered at edge r+1.
#. Between r+1 and r+2 the registered word passes a bypass from the two writes
   still in flight to the same word address and tag, newest first, and the half
   selected by ``bin[0]`` is incremented with saturation.
#. The whole merged 32-bit word is written on port B at edge r+2.

The bypass matches on the word address and tag, not on the half, because the
SRAM gives undefined read data for a word written at the same edge, whichever
half changes. For the same reason a port-A read that would meet a port-B write
of the same word in the same bank at the same edge is suppressed (``REN`` low),
and the bypass supplies the word. A hit on the same counter in the next cycle
still counts.

After reset both banks are cleared by port-B writes of zero, 512 cycles, before
``west_ready`` rises.

Bank close, stall and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A marker flips the active tag when it enters the counter's input register. The
bank of the old tag closes three edges later, at the edge of the last counter
write that the old tag can still have in flight. At that edge ``frame_toggle``
flips and ``frame_number`` takes the marker's number, which stays valid until
the next close. The toggle therefore never flips before the frame's last write.

A marker in the last window entry waits while the other bank has not been
drained since it closed, because closing it would lose a frame. The window, the
FIFO output stage and the accidental counters stop, and the counter finishes the
events ahead of the marker. The FIFO keeps accepting words, up to 512 in the
SRAM, four in the prefetch slots and one in the output stage, until
``west_ready`` falls. No word or count is lost. After a stall the backlog
leaves at one item per cycle, so it shrinks only when the aggregator leaves idle
cycles.

``drain_start`` is a one-cycle pulse from the top and is registered in the lane.
The drain then reads the closed bank on port A in address order 0 to 511, sends
each word on ``drain_data`` with ``drain_valid`` (``drain_last`` with word 511),
and writes zero behind itself on port B one edge after each word's read. A word
transfers when ``drain_valid`` and ``drain_ready`` are both high at an edge, and
the data holds while valid is high and ready is low. Four words are buffered,
so ``drain_ready`` may fall at any time. The drain has completed at the edge at
which word 511 transfers, since that word has already been cleared. The bank is
then free, and a marker waiting at the window exit passes at the next edge. A
frame without events drains like any other, with words of zero. A
``drain_start`` is ignored unless a closed bank waits and no drain is running.

The counter and the drain always use different banks and never use the same
port of one bank in the same cycle. Each bank's ports are switched between
them by the bank state.


Top
---

Configuration and access
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave works on ``hclk`` and passes every mapped access to the
``clk_core`` side through a four-phase request and acknowledge handshake. The
request and acknowledge each cross through a two-flop ``dsc_sync``. Address,
write flag and write data are held in ``hclk`` registers, and read data in
``clk_core`` registers, none of them reset. The handshake qualifies the
crossing. The ``hclk`` side raises a request only while the synchronised
acknowledge is low. The configuration registers live on the ``clk_core`` side
behind a clock gate and are reset by the core reset only. Their map, access
rules and ERROR cases are in *Mistletoe-DSC ports and registers*, section
Address map.

Both tables are written and read over AHB on port B and read by the datapath on
port A. An AHB access to the word that port A reads in the same cycle is held
one cycle, and the datapath sees either the old or the new word.

Frame sequencer
~~~~~~~~~~~~~~~

The sequencer keeps a seen bit per lane. Lane k has a closed frame waiting when
its ``frame_toggle`` differs from seen[k], and the sequencer flips seen[k] when it
issues ``drain_start`` to lane k. No level has to be observed low, and no close
can be missed whatever the timing of the east port.

When all four lanes have a closed frame waiting, the sequencer compares their
frame numbers:

* If the four are equal, it drains lanes 0, 1, 2 and 3 in turn. Each lane's
  ``drain_start`` follows the receipt of the previous lane's ``drain_last``. The
  words go to the pixel path, 128 pixel words leave, and FRAMES_SENT is
  incremented.
* If they differ, the target is the newest number N, the one that every other
  number is behind (modulo 256, by the sign of the 8-bit difference). Each lane
  whose number is not N is drained with its words discarded, one lane at a time
  in lane order, and FRAMES_DISCARDED is incremented at each such lane's
  ``drain_last``. Lanes at N keep waiting, and the sequencer then waits again
  for all four. If no number is ahead of or level with all the others, which
  takes numbers half the range apart, every waiting lane frame is discarded.

A sent frame starts only when the previous sent frame's last word has left east,
so each frame number stays with its words. With frames of at least the shortest
length given in section Short frames and stalls and ``east_ready`` high, this
never delays a frame.

Lanes that have fallen a frame apart, for example after a core reset near a
marker, realign within one frame, and a frame mixed from two frame numbers is
never sent. The numbers of waiting lanes can differ by far less than 128, since
a lane can hold only one closed frame (see the stall rule).

Pixel datapath
~~~~~~~~~~~~~~

The dead-time table holds 64 words per segment, word ``s*64 + i`` for segment s
and point i. Bits [15:0] hold the factor ``F_i`` and bits [31:16] the slope
``S_i`` to the next point, both unsigned Q2.14 (1.0 is 0x4000). The slope is the
rise of the factor over one interval of 4096 counts, so the last interval needs
no 65th point. Because the slope is unsigned, the factors of a segment must not
fall from point to point.

The weight table holds a word per in-lane strip, segment and bin pair, at index
``{strip[4:0], segment[2:0], binpair}``. Bits [15:0] weigh bin 2 x binpair and
bits [31:16] bin 2 x binpair + 1, unsigned Q2.14. All four lanes share the
weights of an in-lane strip.

For each segment s of a strip, the two counter words give the bin counts n0 to n3
(word binpair 0 gives n0 in [15:0] and n1 in [31:16], word binpair 1 gives n2 and
n3). The datapath computes, exactly and with the widths given:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - step
     - bits
     - note
   * - ``T = n0 + n1 + n2 + n3``
     - 18
     - segment total
   * - ``idx = T[17:12]``, ``frac = T[11:0]``
     - 6, 12
     -
   * - ``F``, ``S`` from dead-time word ``s*64 + idx``
     - 16, 16
     -
   * - ``f = F + ((S * frac) >> 12)``
     - 17
     - no saturation
   * - ``c2_b = (n_b * f + 2^11) >> 12``
     - 21
     - for b = 0 to 3, the scaled count in quarter counts, rounded half up
   * - ``W_b`` from weight word ``{strip, s, b[1]}``, half ``b[0]``
     - 16
     -
   * - ``v_b = (c2_b * W_b + 2^15) >> 16``
     - 21
     - rounded half up
   * - ``P_b = min(65535, sum of v_b over the 8 segments)``
     - 16
     - pixel count of bin b

The scaled count keeps two bits below the whole count, so the first shift errs
by at most an eighth of a count, and the segment is rounded to a whole count
only at the second shift. The widths hold at the largest inputs (``n_b`` 65535,
``f`` 131071, ``W_b`` 65535), where ``c2_b`` is 2,097,104 and ``v_b`` is
2,097,072, both below 2^21 (2,097,152).

The datapath takes one counter word per cycle. Both words of a segment are
needed for its total before the dead-time read, and the first word is buffered.
Each table is read on its own port A. The multiplies are pipelined for 8.68 ns
at the slow corner.

``n_b * f`` is formed in three slices of the factor (bits 16:12, 11:6 and 5:0)
and summed in the next stage. The half 2^11 is added into the low slice, which
then holds at most 65535 x 63 + 2048 = 4,130,753, below 2^22. The sum is split
into the whole count ``q = c2_b >> 2`` (19 bits, bits 32:14 of the sum) and the
quarters ``r = c2_b & 3`` (2 bits, bits 13:12), which are registered side by
side.

The weight product multiplies the whole count only, and the quarters enter as a
small addend. For every input::

  v_b = (q * W_b + ((r * W_b) >> 2) + 2^13) >> 14

To see this, write ``r * W_b = 4a + e`` with ``0 <= e < 4``, so that
``a = (r * W_b) >> 2``. Then::

  c2_b * W_b + 2^15 = 4 * (q * W_b + a + 2^13) + e

and because ``e < 4``, the floor of the left side over 2^16 equals the floor of
``q * W_b + a + 2^13`` over 2^14.

``q * W_b`` is formed in three slices of the weight (bits 15:11, 10:5 and 4:0),
as in release 1.0. The slices keep their operands, and only the low slice takes
two more addends, the quarters' share ``(r * W_b) >> 2`` (16 bits, at most
(3 x 65535) >> 2 = 49,151) and the half 2^13. It then holds at most
524287 x 31 + 49151 + 8192 = 16,310,240, below 2^24. Neither product needs a
wider register or another pipeline cycle.

The datapath never stalls. The output holds three pixel words, the east
register and a two-word queue, and holds ``east_data`` while ``east_valid`` is
high and ``east_ready`` is low. A credit is taken when a strip's first drain word
transfers and returned when its pixel word leaves east. In a sent drain
``drain_ready`` falls at a strip boundary when no credit is left, so no word is
lost while ``east_ready`` is low. In a discard drain it stays high.

The top has its own ``WINDOW_DEPTH`` parameter for PARAMS and the WINDOW rules.
The lanes are placed without a parameter override, so the top's value must equal
the lane's default.


Special cases
-------------

Resets
~~~~~~

Both resets are active low and asserted asynchronously. The top synchronises
each one once with ``dsc_reset_sync``, which asserts at once and releases on the
second clock edge. The lanes take the synchronised core reset on their
``core_rst_n`` pin as an ordinary ``clk_core`` input and register it once, so
lane logic enters and leaves reset on a clock edge, one cycle after the top's
core logic, and all four lanes leave reset in the same cycle.

A core reset alone (``core_rst_n`` asserted, ``hresetn`` high) has these effects:

* Every ``clk_core`` register with a reset is cleared. This includes the lanes'
  FIFOs, windows, marker queues and accidental counters, the sequencer, the
  pixel path and the configuration registers. The counter banks are cleared
  after the reset, and the tables are never cleared.
* The counts of the frame in progress and of a closed frame not yet drained
  are lost, with every word accepted on the west port up to the edge at which
  the lane enters reset. After that edge ``west_ready`` stays low until the bank
  clear has finished.
* ``east_valid`` falls with the reset. A frame being sent is cut short and
  has no ``east_last``.
* On the ``hclk`` side, an AHB access that arrives while the core side is in
  reset ends in ERROR and is not started. The slave's state machine sees the
  ``core_rst_n`` pin through a ``dsc_reset_status_sync`` on ``hclk``, a flop
  cleared by the pin and a two-flop synchroniser behind it, so it sees the
  assertion and the release alike at ``hclk`` edges, two to three edges late.
  Only the request flop is cleared at once, by the top's synchronised core
  reset through its own ``dsc_reset_sync`` on ``hclk``, so no request stands
  while the core side is in reset.
* Event counting restarts after the reset. The first frame of each lane holds
  only the words accepted after the reset, and its number is the one carried by
  the first marker after the reset.

An ``hresetn`` alone resets the AHB slave and, on the ``clk_core`` side, the
handshake state only. The core side sees ``hresetn`` through a two-flop
``dsc_sync`` in ``clk_core`` with no asynchronous path, and applies it as a
synchronous reset once any access that it has started has finished. The
configuration registers, the lanes, the sequencer and the tables keep working,
and frames go on leaving east.

No port accepts a transfer while the logic behind it is in reset. The west port
holds ``west_ready`` low, the east port holds ``east_valid`` low, and the AHB
slave answers as described in *Mistletoe-DSC ports and registers*, section
Requests that meet.

No SRAM input may change inside its setup or hold window because of a reset.
The registers that drive SRAM address and data have no reset, and the registers
that drive the memory, write and read enables take a synchronous reset from a
registered reset signal. The handshake reset also waits while a table enable or
a configuration write is launched. A table or register write that the core side
has started when either reset arrives therefore completes and may have taken
effect, although the master sees ERROR (core reset) or nothing (``hresetn``).

Short frames and stalls
~~~~~~~~~~~~~~~~~~~~~~~

A drain of all four lanes takes 2,048 words at one word per cycle. Lanes can
close a frame up to Δ = 512 cycles apart, when one lane's FIFO is full and
another's empty, and the sequencer starts only when the last lane has closed.
Lane 3 is drained last. In the worst case it closed Δ cycles before the last
lane, and its next marker, with an empty FIFO, reaches the counter one frame
length after its previous one. Counting from the last lane's ``frame_toggle``
flip at edge T, the drains run as follows:

* lane 0 samples ``drain_start`` at T+3,
* each lane drain takes 516 edges from ``drain_start`` sampled to the next
  lane's ``drain_start`` sampled (4 start-up edges and 512 words),
* lane 3's bank is free at T+2,066, and its waiting marker can pass at T+2,067.

Lane 3's marker reached the counter three edges before its own toggle, so no
stall occurs when::

  frame length >= Δ + 3 + 3 + 4 x 516 = Δ + 2,070

Of the 22 cycles above the 2,560 of drain and skew, 3 are the bank close, 3 the
sequencer and ``drain_start``, and 16 the start-up of the four drains.

A sent frame also waits for the previous one to leave east. With ``east_ready``
high the previous frame's last pixel word transfers at T+2,080, and lane 0
samples the next frame's ``drain_start`` no earlier than 3 edges after that
transfer. A frame shorter than 2,080 cycles therefore starts late, even with
the lanes closing together, and the lateness adds up from frame to frame until
a lane stalls. The shortest frame without stalls or delay is the larger of
Δ + 2,070 and 2,080 cycles. It is 2,582 cycles (22.4 us) for Δ = 512, and the
second term sets it only for spreads below 10 cycles. A full FIFO path holds up to 517 items (SRAM, prefetch slots and output
stage), and Δ, with the bound, can be up to 5 cycles larger.

A shorter frame can stall a lane for up to its shortfall. The stall stops the
window and the FIFO output, ``west_ready`` falls when the FIFO is full, and no
count is lost. Neither latency bound holds for a frame during which a lane
stalls.

Bursts and the window's reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compares see only the ``WINDOW_DEPTH`` items before E. When a lane
delivers events faster than one per 16 ticks, as it does while its FIFO empties
after a burst, the window spans fewer ticks than the history limit, and a
partner further back than ``WINDOW_DEPTH`` items is not seen by either
compare.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The ``cfg_*`` inputs of the lanes must be static while the lanes are enabled,
which is why a WINDOW write is refused while CTRL.enable is 1. The lane derives
the compare bounds from W and D one cycle ahead of the window, so events still
in the lane when WINDOW is written may be compared with the old or the new
values.

A frame drained while a table is written may mix old and new table entries.


Latency budgets
---------------

Two latencies are bounded because the packetizer stamps gantry angle by cycle
count.
Both hold for frames of at least the shortest length without stalls or delay
(section Short frames and stalls) and with ``east_ready`` high. The as-built figures come from the RTL. The testbench's
workload run measures them at the chosen depth of 24.

Event to counter write, with the FIFO empty, from the acceptance edge t to the
counter write edge:

.. list-table::
   :header-rows: 1
   :widths: 44 20 16 20

   * - step
     - register loaded at
     - plan, cycles
     - as built
   * - west input register and FIFO output stage
     - t, t+1
     - 2
     - 2
   * - window entries 0 to ``WINDOW_DEPTH`` - 1
     - t+2 to t+1+WD
     - ``WINDOW_DEPTH``
     - ``WINDOW_DEPTH``
   * - counter input register, port-A read registers, SRAM read, read-data
       register, counter write
     - t+2+WD to t+6+WD
     - 4
     - 4
   * - margin
     -
     - 3
     - 3
   * - bound
     -
     - 9 + ``WINDOW_DEPTH``
     - 9 + ``WINDOW_DEPTH``

WD stands for ``WINDOW_DEPTH``. The event latency is 6 + WD, 30 cycles at the
chosen depth of 24.

A frame's last counter write is the later of the last lane's last event write
and that lane's marker reaching the counter's input register. This is the
origin of the 48-cycle bound. For a lane whose last event is accepted at t_e and
whose marker is accepted at t_m, with the FIFO empty::

  origin = max(t_e + 6 + WD, t_m + 2 + WD)
  frame_toggle flip = t_m + 5 + WD = origin + min(3, t_m - t_e - 1)

A marker sent right after the last event (t_m = t_e + 1) gives a toggle at the
origin itself. With idle cycles before the marker the lane spends up to 3
cycles of the bound before the toggle.

Frame's last counter write to the first pixel word:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - budget, cycles
     - as built
   * - origin to the last lane's ``frame_toggle`` flip (edge T)
     - 3
     - 0 to 3
   * - toggle input register, sequencer, ``drain_start`` register
     - 3
     - 2
   * - ``drain_start`` to lane 0's first word transfer
     - 5
     - 5
   * - 15 more words of the first strip
     - 15
     - 15
   * - segment total, dead-time read and interpolation, multiplies, sums,
       east register
     - 14
     - 13
   * - margin
     - 8
     - 10
   * - bound
     - 48
     - 48

The first pixel word raises ``east_valid`` at T+35, 38 cycles after the origin
at most. In the pixel path, with bin pair 0 of a segment entering the top's input
register at edge e, the segment total is registered at e+2, the dead-time word
at e+4, the factor f at e+6, c at e+8, v at e+10 and the segment sums at e+11
(e+12 for bin pair 1). The pixel word is formed at e+13 and ``east_valid`` rises
at e+14.

The testbench sees only the ports and deduces internal events from these
relations, which hold with the FIFO empty and no stall:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - relation
     - edge
   * - event or marker accepted at t, loaded into window entry 0
     - t+2
   * - event accepted at t, its counter write
     - t+6+WD
   * - marker accepted at t, enters the counter's input register
     - t+2+WD
   * - marker accepted at t, ``frame_toggle`` flips and ``frame_number`` loads
     - t+5+WD
   * - marker accepted at t, accidental snapshot loads
     - t+3, shown on ``acc_count`` from t+4
   * - ``acc_sel`` sampled at s, ``acc_count`` follows
     - s+1
   * - dropped word accepted at t, counted in ``status_dropped``
     - t+1
   * - ``drain_start`` sampled by the lane at d, ``drain_valid`` rises with
       word 0
     - d+3
   * - word k transfers, ``drain_ready`` held high
     - d+4+k (word 511 with ``drain_last`` at d+515)
   * - last lane's ``frame_toggle`` flip at T, ``drain_start`` sampled by
       lane 0
     - T+3
   * - last lane's ``frame_toggle`` flip at T, first ``east_valid``
     - T+35
   * - previous sent frame's last word transfers east at X, lane 0 samples
       the next frame's ``drain_start``
     - X+3 at the earliest
   * - lane first samples its ``core_rst_n`` high at R, bank clear writes
     - R+2 to R+513
   * - ``west_ready`` rises after reset, first word accepted
     - R+513, R+514
   * - ``core_rst_n`` pin released before edge E1, lane's R
     - E1+2


Clocks, skew and scan
---------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - use
   * - ``clk_core``
     - 8.680 ns
     - lanes, sequencer, pixel path, configuration
   * - ``hclk``
     - 20.0 ns
     - AHB-Lite slave, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 40.0 ns
     - scan shift only

In the top, ``dsc_clock_mux`` selects ``clk_scan`` under ``test_mode`` for the
``clk_core`` tree and for the ``hclk`` tree. A partition has one clock pin,
``clk_core``, and its shift constraints create ``clk_scan`` on that pin.

The ``clk_core`` tree starts at the top's mux near the east-centre port and runs
a trunk to each partition's clock pin (east edge, mid-height) and to the top's
registers. It is balanced flat, and partition registers and top registers meet
within the 0.7 ns skew limit. We budget 2.3 ns of insertion delay from the top
port to a partition pin and 2.3 ns inside the partition, 4.6 ns against the
5.1 ns limit. The partition's timing views carry its internal latency and the
top's tree allows for it.

Scheduled SRAM clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's read data arrives 6.56 ns after its clock at the slow corner. Its
data, address and mask inputs need up to 1.09 ns of hold at the slow corner and
0.40 ns at the fast one, which a plain register output does not give. The clock
pins of all 14 macros are therefore fed from a point of the tree that arrives
early by an offset δ against the register mean. The offset acts on three kinds of
path:

* Hold into the macro. A hold need h becomes h - δ. With δ between 1.0 and
  1.1 ns at the slow corner, the 1.09 ns need drops to at most 0.09 ns, which a
  register's own clock-to-output delay covers with the 0.05 ns hold uncertainty.
* Read data. The path from the macro's clock to a register gains δ, so it has
  8.68 - 0.26 - 6.56 + δ, about 2.9 ns at δ = 1.05 ns, for wire, register setup
  and any logic before the read-data register.
* Paths into the macro. They lose δ, which the macro's negative data setup
  (about -0.3 ns at slow) and about 3 ns of logic in the counter loop leave room
  for.

A buffered offset shrinks to about half at the fast corner, where the hold need
shrinks to 0.40 ns, so offsets and hold are checked at both corners. Macro
inputs that still miss hold take delay cells, budgeted at about 1.5% of cell
area. The offset stays within the 1.2 ns limit. Each offset goes into the offset
table with the path it serves and its slack before and after, at both corners.
Any other offset (window match, counter loop) is added only where placed timing
shows the need.

The west inputs have a 0 ns minimum delay and a short path from the die edge,
so they take hold delay as well. Their budget counts from the early clock arrival
at the reference register of the top, about 1.26 ns at the fast corner, but the
lanes' input registers sit at the end of the lane's own tree and are clocked
1.37 to 1.42 ns after the clock port. With the 0.05 ns hold uncertainty, the
register's hold time of about -0.1 ns and the 0.1 ns margin that hold repair
keeps for the table inputs, a west input needs about 0.2 ns of delay from its
pin to its register, which its wire and the lane's input buffer do not always
give. Hold repair at the top therefore
puts at most one small cell on each of the 164 west inputs, about 8.6 um² each,
1,410 um² or 0.62% of the top's cell area if every input takes one. We budget
0.65% for them. All hold buffers together are budgeted at 3% against the 10%
limit.

Scan
~~~~

The design has full scan with 20 chains. Each partition has four, on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for lane k, and the top has four
on ``scan_in[19:16]`` and ``scan_out[19:16]``, of which chain 19 holds the
``hclk`` registers. In the RTL the scan inputs are unused and the scan outputs are tied
to 0, and the flow stitches the chains. No chain crosses a clock domain or a
partition edge, and none ends on the first stage of a synchroniser. Chains are
ordered by placement. The macros are not in a chain, and no chain crosses the
scheduled offset. If a register offset is added later, its registers go to a
chain's end behind a lockup latch.

Clock gates (``dsc_clock_gate`` around ``sg13g2_slgcp_1``) cover the top
datapath, the lanes' snapshot registers and the configuration registers. Their
test enable is ``scan_en``.

In ``test_mode``:

* every SRAM wrapper holds its memory, write and read enables low,
* every reset synchroniser output, and the lane's registered reset, is replaced
  by its reset pin,
* the cross-domain reset terms of the AHB handshake are blocked,
* both clock trees run from ``clk_scan``.

Shifting therefore never resets a register or writes a memory. Both resets must
be asserted while ``test_mode`` changes, because the clock muxes are plain muxes
and can pass a runt pulse at the change.


Floorplan
---------

Partition
~~~~~~~~~

The partition core is a rectangle at 1.6:1 with its long side east-west, at a
starting utilisation of 52%. Utilisation is (standard-cell area + macro area) /
core area, the definition that sign-off also uses. The three macros measure
685.49 x 219.77 um, 451,950 um² together, so::

  core area   = (A_cells + 451,950 um2) / 0.52
  core width  = sqrt(1.6 x core area)
  core height = core width / 1.6

where the standard-cell area A_cells is set by the first synthesis (see Sizing).
The size is fixed at RTL freeze.

* The FIFO sits at the west end of the south edge, mirrored (MX) so that its
  pins face north.
* Bank 0 sits at the east end of the north edge, unturned (R0) so that its pins
  face south. Bank 1 sits at the east end of the south edge, mirrored with its
  pins facing north. The counter logic lies between the two pin rows.
* The window fills the west-centre between the FIFO and the north edge.
* The lane pins are on the west edge above the FIFO, all other pins on the east
  edge, with ``clk_core`` at mid-height.
* Macro halos are at least 40 um on the pin side.

The south edge holds the FIFO and bank 1 side by side, so the core must be at
least 1,371 um wide plus the gap between them. At 1.6:1 and 52% this needs at
least about 159,000 um² of standard cells with no gap, and about 8,900 um² more
for every 10 um of gap. The trial synthesis in the sizing table gives these
cores:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``WINDOW_DEPTH``
     - cell area, um²
     - core, um
     - south gap, um
     - between bank pin rows, um
   * - 12
     - 150,000
     - 1,361 x 851
     - does not fit
     - 331
   * - 16
     - 175,000
     - 1,389 x 868
     - 18
     - 348
   * - 20
     - 199,000
     - 1,416 x 885
     - 45
     - 365
   * - 24
     - 224,000
     - 1,442 x 901
     - 71
     - 382

The last column is the core height less both macro rows and their 40 um halos.
At a depth of 16 the south edge would keep only about 18 um between the FIFO and
bank 1. At the chosen depth of 24 the gap is 71 um.

Signals route on Metal1 to Metal5. The grid uses Metal5 stripes, which cross the
macros' north-south Metal4 supply pins, and TopMetal1 stripes, which also carry
the partition's supply pins.

.. figure:: images/dsc_lane_routed.png
   :width: 640

   The routed partition, 1,462 x 926 um (``make picture-lane``): the FIFO at the
   south-west, the two counter banks at the east with the counter logic between
   their pin rows, and the window in the west-centre.

Top level
~~~~~~~~~

The four partitions stack north to south against the west edge, lane 0 at the
north, with plain channels of at most 30 um between them. The top region lies
east of them, so::

  top height = 4 x partition height + 3 x channel
  top width  = partition width + channel + top region width

The top region holds about 12,000 cells. Its width is set by the datapath
column, the 40 um halo and the turned tables (219.77 um wide), and our first
estimate is 600 um.

* The two tables sit at mid-height, turned a quarter turn (R270) so that their
  pins face west to the datapath, which lies between them and the partitions and
  keeps the four drain paths alike in length.
* The AHB slave sits at the north end by its pins, and the pixel output register
  by the east pins.
* The west lane pins of the top face the west pins of their partition, the AHB
  pins are on the north edge, the pixel port on the east edge, and the clock,
  reset and scan pins at the east centre.

* A column of standard-cell rows, about 10 um wide with its own TopMetal1
  straps, runs between the west edge and the partitions, which stand 29.76 um
  from the edge. It holds the west ports' buffers and their hold cells, which
  sign-off's port rule and the 0 ns minimum input delay call for.

As built at a depth of 24, the partitions stand with 22.7 um channels between
them and the top region is 560 um wide, for a die of 2,062 x 3,799 um.

The top routes signals on Metal1 to Metal5. Its TopMetal2 stripes join the
partitions' TopMetal1 supply pins. Turned, the tables' Metal4 supply pins run
east-west, parallel to Metal5, so the top's macro grid joins them with TopMetal1
stripes and stacked vias.

Static IR drop is shared between the levels because their drops add. The top
gets 1.5% and the partition 1.5%, 18 mV each at 1.20 V, for 3% per rail in all.


Partition port budgets
----------------------

Port budgets count from the mean clock arrival at the registers, as sign-off
measures them. The top's registers and the partition's are taken to be
clocked at the same mean arrival. Every partition output is driven by a register
and every partition input goes to a register through at most an enable mux. The
period less the setup uncertainty leaves 8.68 - 0.26 = 8.42 ns for a path. Minimum
input and output delays are 0 ns.

The lane's west ports sit behind the top's 3.5 ns west budget and a short wire
from the die edge, for which the top keeps 0.3 ns. Every other partition port
joins a register in the lane to a register in the top, and we split the 8.42 ns
as 4.2 ns outside the partition and 4.22 ns inside. In shift mode the top gives
its scan ports 10.0 ns of the 40 ns period and keeps 0.5 ns for its wires, so
every lane port takes 10.5 ns outside.

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - partition ports
     - outside (input or output delay)
     - inside
     - mode
   * - ``west_data``, ``west_valid`` (in), ``west_ready`` (out)
     - 3.8 ns
     - 4.62 ns
     - func
   * - ``drain_start``, ``drain_ready``, ``acc_sel``, ``core_rst_n`` (in)
     - 4.2 ns
     - 4.22 ns
     - func
   * - ``cfg_enable``, ``cfg_window``, ``cfg_delay``, ``cfg_lane`` (in)
     - 4.2 ns
     - 4.22 ns
     - func
   * - ``drain_data``, ``drain_valid``, ``drain_last``, ``frame_toggle``,
       ``frame_number``, ``acc_count``, ``status_dropped`` (out)
     - 4.2 ns
     - 4.22 ns
     - func
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 4.2 ns
     - 4.22 ns
     - func
   * - every data and scan port
     - 10.5 ns
     - 29.24 ns
     - shift

The ``cfg_*`` inputs are static while the lane is enabled, but they keep the
full budget and need no timing exception. In functional mode ``scan_en`` and
``test_mode`` are held at 0.


Sizing
------

``WINDOW_DEPTH`` may be set from 12 to 24, and the window's entries and their
compares move the partition's size most. The trial synthesis below ran at
8.68 ns with 0.26 ns uncertainty, before scan and hold buffers, and met the clock
by the synthesis layout estimate at every depth.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ``WINDOW_DEPTH``
     - lane cells
     - lane registers
     - lane standard-cell area
   * - 12
     - 8,347
     - 1,772
     -
   * - 16
     - 10,073
     - 1,976
     -
   * - 20
     - 11,661
     - 2,190
     -
   * - 24
     - 13,351
     - 2,420
     -

Even at 24 the lane stays below the planned 16,000 cells, so ``WINDOW_DEPTH`` is
set to 24, the depth nearest the plan, and the estimates are corrected to the
synthesized figures below (trial synthesis record in ``runs/``). The
specification's cell limits, twice the planned figures, still hold.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - planned cells
     - corrected estimate
     - synthesized at depth 24
   * - ``dsc_lane`` (each of 4)
     - 16,000
     - 13,500
     - 13,493 (2,422 registers)
   * - ``dsc_top`` (own logic)
     - 12,000
     - 11,300
     - 11,267 (1,728 registers)
   * - whole block
     - 76,000
     - 65,300
     - 65,239

The block has 14 macros, three in each lane and two in the top.

RTL freeze
~~~~~~~~~~

The RTL was frozen for release 1.0 at the commit "RTL of the lane partition, the
top and the wrappers at full size". A later RTL change needs a reason from a
sign-off report, a review finding or a failing test. Release 1.7 changes the AHB
slave and the top, and adds the wrapper ``dsc_reset_status_sync`` (section The
slave's view of the core reset).


Verification plan
-----------------

The self-checking testbench drives the top's ports only and checks every pixel
word, accidental snapshot and register against the reference model. It has the
runs below, each chosen with ``+test=NAME``. Every run also measures both
latency bounds, and the workload run prints ``FIGURE events_per_cycle`` (goal at
least 4.0), ``FIGURE pixel_latency_cycles`` (goal at most 48) and
``FIGURE event_latency_margin_cycles`` (goal at least 0). From release 1.1 on it
also prints ``FIGURE pixel_error_mcounts``, the mean error of the unsaturated
pixel counts against exact arithmetic in thousandths of a count (goal at most 500
either way). The model of release 1.1 kept the arithmetic of release 1.0 behind
``+arithmetic=1.0``, so that both releases' figures came from one workload.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - run
     - what it drives and checks
     - review findings
   * - workload
     - every lane offers an event every cycle, frames of about 10,500 cycles,
       ``east_ready`` high, throughput and latencies measured
     - throughput and latency goals
   * - counter_hits
     - both halves of one counter word hit 0, 1 and 2 cycles apart, hits on
       one pixel segment inside the window, a pixel count saturating at 65535,
       and AHB table accesses timed to meet the datapath's read of the same
       word, each held one cycle, checked at the bus and at port B of the
       table, at any ``clk_core`` period
     - R1, R2, G7
   * - bank_swap
     - a marker between two hits on one counter with no idle cycle, and two
       markers back to back inside the window with partners on either side
     - R3, R8
   * - backpressure
     - ``east_ready`` held low across four markers with the FIFO near full and
       filling on data alone
     - R4, R12, S2
   * - core_reset
     - the core reset alone in mid-traffic, near a marker and during a table
       write, then realignment and an access in the first cycle after it
     - R5 (core side), S1
   * - ahb_reset
     - ``hresetn`` alone in mid-traffic and during a table write, then table
       read-back and an access in the first cycle after it
     - R5 (``hclk`` side), S5
   * - scatter
     - pairs, chains along three strips and chains whose survivor has left
     - R7, S4
   * - accidental
     - delayed matches at both ends of [D, D+W] and just outside, at the
       history limit, and snapshots against frame close
     - S3
   * - tables
     - table load and read-back, interval 63 of segments 0 and 7, ERROR cases
       and WINDOW rules, and from release 1.1 on the rounding cases listed
       below the table
     - R9, E2
   * - stale_frame
     - all lanes close a frame again before the first drain ends
     - R11
   * - min_frame
     - frames at the shortest stall-free length with one lane's FIFO full and
       another empty, markers with and without idle cycles before them
     - R13, R6

The rounding of release 1.2 is checked by these cases besides the model compare
of every run:

* Typed-in cases. Both cases of section Worked example are compared with counts
  typed in by hand, 6 for ``n_b`` 3 and 2 for ``n_b`` 1, besides the model. Their
  frame comes first in the tables run, so that on a faulty datapath the typed-in
  compare fails before a model compare of a later frame ends the run. The
  second case gives 1 with either rounding half dropped, and with the quarters'
  share dropped from the weight product.
* Boundary cases. Count products whose low 12 bits lie just below, on and just
  above the half 2^11, and weight products whose low 16 bits lie just below, on
  and just above the half 2^15. A half one short (2047 for 2048) differs from
  the design only on a count product that ends exactly on the half.
* A large count. Two lanes fill one counter to 65535 with the dead-time factor
  at 7.999 and a weight below 0.125 whose bits 4:0 are all set, so that the low
  slice of the weight product reaches its bits 19 to 23 while no pixel saturates.
* The error figure of the workload run, against its goal of at most 500
  thousandths either way, with the figures of release 1.0's and release 1.1's
  arithmetic on the same workload for comparison.

In every run, each SRAM macro checks that no read on one port meets a write of the
same word on the other at one edge. The check is part of the macro's simulation
model, since the testbench sees only the ports, and it runs on the RTL and on both
netlists.

The findings are listed in *Mistletoe-DSC design review*. Scan shift through
every chain runs on the final netlists of both levels, and the offset table,
hold at both corners, the grid check and the port budgets are checked at
sign-off.


Changes after release 1.0
-------------------------

Release 1.0 is commit cf64acb. Releases 1.1 and 1.2 change only the rounding of
the pixel datapath. Each is an ECO on the routed top of release 1.0, and the lane
partition is not changed. Release 1.2 replaces the ECO of release 1.1 and is not
built on it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - release
     - scaled count
     - weighted value
   * - 1.0, truncated
     - ``c_b = (n_b * f) >> 14``
     - ``v_b = (c_b * W_b) >> 14``
   * - 1.1, rounded half up at both shifts
     - ``c_b = (n_b * f + 2^13) >> 14``
     - ``v_b = (c_b * W_b + 2^13) >> 14``
   * - 1.2, quarter counts
     - ``c2_b = (n_b * f + 2^11) >> 12``
     - ``v_b = (c2_b * W_b + 2^15) >> 16``

Why the rounding changed
~~~~~~~~~~~~~~~~~~~~~~~~

Truncation always errs low. Where the fractions of both products are spread
evenly, ``c_b`` loses half a count on average, which the weight scales to
``W_b/2`` in ``v_b``, and the second shift loses another half. Each segment
therefore reads about ``W_b/2 + 1/2`` counts low, and a pixel count, the sum of
eight segments, reads about 8 counts low for weights spread around 1.0 and
about 9 for weights of 1.0 to 1.5. A product that is exact loses nothing, so with
weights of exactly 1.0 only the first shift loses, about 4 counts a pixel.

The loss thus depends on the table contents and on the counts, and
reconstruction cannot remove it. In photon-starved projections, with tens of
counts per pixel per frame, it is several percent of the count. With rounding
half up, the error of each shift is centred on zero where the fractions of the
products are spread evenly.

Why release 1.1 was not enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fractions are not spread evenly where a counter holds few counts and its
factor lies just above 1.0. Then ``n_b * f`` lies just above a whole count, and
the first shift of release 1.1 still rounds the excess down, as truncation did.
The testbench's workload run has this kind of traffic, about ten hits a counter
per frame with factors of 1.0 to 1.125 and weights of 1.0 to 1.5. Its error
figure was -8,423 thousandths of a count with the arithmetic of release 1.0 and
-514 with that of release 1.1, and seeds 1 to 8 of the same run gave -334 to
-1,302 with release 1.1. The rounding removed about 94% of the bias, but the goal
of at most 500 either way was missed, and release 1.1 was not signed off.

Release 1.2 keeps two more bits of the scaled count. The excess above a whole
count is kept to the nearest quarter, so the first shift errs by at most an
eighth of a count, and the only rounding to a whole count is the second shift,
which sees the weighted product. The measured figure of release 1.2 is given in
*Mistletoe-DSC release history*, section Release 1.2.

Because the weight product is formed from the whole count ``q`` and the
quarters ``r`` (section Pixel datapath), its three slices keep their operands.
The change adds the two quarter registers and the addends of the two low slices,
and no register of release 1.0 changes width.

Worked example
~~~~~~~~~~~~~~

We take ``n_b`` 3, ``f`` 1.5 (dead-time word with F 0x6000 and S 0) and
``W_b`` 1.375 (weight 0x5800). The exact value is 6.1875.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - arithmetic
     - scaled count
     - ``v_b``
   * - release 1.0, no rounding
     - 4
     - 5
   * - first shift rounded only
     - 5
     - 6
   * - second shift rounded only
     - 4
     - 6
   * - release 1.1, both shifts rounded
     - 5
     - 7
   * - release 1.2
     - 4.5 (``c2_b`` 18)
     - 6

Release 1.0, release 1.1 and rounding at one shift only give three different
counts. In release 1.2 the scaled count is exactly 4.5, and only the second shift
rounds, 6.1875 down to 6.

The second case has ``n_b`` 1, ``f`` 1.125 (F 0x4800, S 0) and ``W_b`` 1.375
(weight 0x5800), for an exact value of 1.547. It is the workload's case in
small, a count just above a whole one.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - arithmetic
     - scaled count
     - ``v_b``
   * - release 1.0
     - 1
     - 1
   * - release 1.1
     - 1
     - 1
   * - release 1.2
     - 1.25 (``c2_b`` 5)
     - 2
   * - release 1.2 without the half 2^11
     - 1.0 (``c2_b`` 4)
     - 1
   * - release 1.2 without the half 2^15
     - 1.25 (``c2_b`` 5)
     - 1

Only release 1.2 gives 2. Dropping the quarters' share from the weight product's
low slice also gives 1, and so does a count half one short (2047), so this case
tells every one of these faults from the design. The first case does not, since
each of them still gives 6 there.

A single segment can still be off by up to ``W_b/8 + 1/2`` counts in release 1.2
(``W_b/2 + 1/2`` in release 1.1), because rounding removes the bias and not the
error of each segment.

What did not change
~~~~~~~~~~~~~~~~~~~

The dead-time factor ``f`` and its interpolation and the saturation of ``P_b`` at
65535 are as in release 1.0. Every register of release 1.0's datapath keeps its
width, and release 1.2 adds the two 2-bit registers of the quarters. The pixel
word, the ports, the registers of the address map and the throughput do not
change. Because the rounding adds no pipeline cycle, the first pixel word still
leaves 38 cycles after a frame's last counter write (section Latency budgets).

The 125 MHz grade
-----------------

A second speed grade serves processors whose readout aggregator sends 40-bit words
at 5.0 Gb/s per lane. It runs ``clk_core`` at 125 MHz (8.000 ns) in place of
115.2 MHz (8.680 ns). The 115.2 MHz grade stays as released, with its RTL,
constraints, flow settings, layout and figures.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

- Function, cycle for cycle at the ports: release 1.2's RTL with the quarter-count
  patch. Both latency bounds are counted in cycles, so the first pixel word still
  leaves exactly 38 cycles after a frame's last counter write, the event latency
  margin stays 3 cycles and throughput 4 events a cycle.
- ``hclk`` at 20 ns, asynchronous, and ``clk_scan`` at 40 ns in shift mode; the
  modes, uncertainties (260 ps setup, 50 ps hold), derates and corners.
- Port budgets in nanoseconds from the mean register arrival (west 3.5 ns, east
  3.9 ns, AHB 9 ns on ``hclk``), since the aggregator's clock-to-output and the
  packetizer's setup do not scale with the period. The partition budgets of
  section Partition port budgets stay too.
- The limits of section Clocks, skew and scan: insertion delay at most 5.1 ns,
  skew within 0.7 ns, SRAM offsets within 1.2 ns, hold buffers under 10% of cell
  area, static IR drop at most 1.5% a level.

What changes
~~~~~~~~~~~~

- Both levels are built again from RTL at 8.000 ns: synthesis, scan, floorplan,
  grid, placement, trees and routing. The grade is not an ECO of the released
  layout.
- Every bound of one ``clk_core`` period becomes 8.000 ns: the reset pins'
  maximum delay and the crossings' maximum delays. The grade has constraint files
  of its own with literal figures.
- Placement, trees and repair use the technology LEF's via resistances, which
  sign-off extracts with, where the released flow keeps the platform's tenth.
- The reset synchronisers of the top stand in a region beside the reset pins, each
  pin behind a buffer of its own by the pin, and the test-mode bypass of the
  synchronisers behind a second buffer. Their clock is taken early from the tree,
  0.25 ns or more before the register mean at the slow corner, so that the pins'
  removal check in shift mode holds without delaying the pins' paths, whose
  functional bound ignores the capture clock.
- The SRAM branches of the lane are trimmed on the extracted wires after routing,
  to the flow's 1.05 ns within 0.02 ns, and the synchronisers' early branch is set
  again there, since the top's clock trim after routing moves the hclk tree.
- An RTL change that timing needs would be a patch of the grade's own, applied to
  the grade's copy after the quarter-count patch. The layout called for none, so
  the grade's RTL is release 1.2's.

Footprint
~~~~~~~~~

The grade is a drop-in for the chip floorplan of release 1.3. Its floorplans read
die, core, pin shapes and pin order, and the places of the macros, from release
1.0's layout of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``dsc_lane``
     - ``dsc_top``
   * - die
     - 1,462.08 x 926.10 um, as release 1.0
     - 2,062.08 x 3,798.90 um, as release 1.0
   * - core
     - 1,441.92 x 903.42 um
     - 2,041.92 x 3,776.22 um
   * - pins
     - 165 shapes, each equal to release 1.0's
     - 372 shapes, each equal to release 1.0's
   * - macros
     - the FIFO and the two counter banks, placed and turned as in release 1.0
     - four lanes and two tables, as in release 1.0
   * - synthesized standard-cell area
     - 226,522 um2 (release 1.0: 225,406)
     - 178,500 um2 (release 1.2's patched top: 178,488)
   * - utilisation at floorplan
     - 52.1%, held to 52 +- 1% by the floorplan check
     -

The grade's sign-off configurations are ``signoff/g125/dsc_lane.toml`` and
``signoff/g125/dsc_top.toml`` (``dsc_lane_125``, ``dsc_top_125``). Each holds the
``clk_core`` period figure at 8.000 ns at most, and keeps release 1.0's ports,
pins, pin order and outline. The grade's builds are ``build/*/dsc_lane_125`` and
``build/*/dsc_top_125``.

The low-power revision
----------------------

The low-power revision (release 1.5) is the 115.2 MHz grade with clock gates on
the register groups that the bench's workload leaves idle. Its power budget is 85%
of release 1.3's sign-off figures on the same workload, rounded down: 15.97 mW for
the lane and 68.75 mW for the top with its four revised lanes (release 1.3: 18.80
and 80.89 mW). Releases 1.0 to 1.4 stay as released.

What the revision keeps
~~~~~~~~~~~~~~~~~~~~~~~

- Function, cycle for cycle at the ports: release 1.2's RTL with the quarter-count
  patch, 4 events a cycle, the first pixel word exactly 38 cycles after a frame's
  last counter write, event latency margin 3 cycles, pixel error within 500
  thousandths of a count.
- ``clk_core`` at 8.680 ns, ``hclk`` and ``clk_scan``, the modes, uncertainties,
  derates, port budgets and every limit of section Clocks, skew and scan, with
  release 1.0's constraint files unchanged.
- Release 1.0's die, core, pin shapes and pin order at both levels, as for the
  125 MHz grade (section The 125 MHz grade, Footprint), with the utilisation
  band of 52 +- 1%. The revision is a drop-in for release 1.0's floorplan. Its
  lane is at 49.97%, under the band, because the gated registers need no hold
  multiplexer (section What changes). The miss stands with its figure in
  ``signoff/pending`` (row ``floorplan_lp``), and the floorplan check reports it
  as MISS.
- The scheduled SRAM offsets with the flow's targets (lane 1.05 ns, top 0.95 ns)
  and the 1.2 ns cap on sign-off's figure; the reset synchronisers, the SRAM
  clock pins, which no gate drives, and the scan chains' order rules.
- Clock tree leaves of at most 8 loads, which the kit's fanout limit sets on
  clock nets too.

What changes
~~~~~~~~~~~~

Each gate is a ``dsc_clock_gate`` (the kit's ``sg13g2_slgcp_1``) with ``scan_en``
as its test enable, so every gate is open in shift mode. Its enable is the
condition under which its registers load a new value, or a superset of it, so the
registers hold exactly what they held before. Two groups also hold where the old
RTL loaded values that nothing reads: the window's entries while the window is
empty and no item enters, and the FIFO's item fields between items. Where the
enable is exactly the load condition, the registers load on every edge of their
gated clock, so their hold multiplexers are gone. This takes the lane's
synthesized netlist from 13,668 to 10,207 cells and its cell area down by 12.5%
(28,464 um2). The counter's bank
states stay on the free clock, because each state waits for one event, and a
gate open for all of them would leave hold branches that can never run. Every enable
comes from registers or shallow logic and never from SRAM read data. A gate over
more than 8 registers drives leaf buffers, and the placer puts it among its
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - gate
     - registers
     - enable
   * - ``u_window.u_entries_gate``
     - 1,142
     - ``advance`` with an item entering or any entry occupied (open, counted,
       marker or pending raise)
   * - ``u_fifo.u_ram_port_gate``
     - 50
     - an SRAM write or read issued
   * - ``u_fifo.u_slot_gate``
     - 120
     - a prefetch slot written or popped
   * - ``u_fifo.u_queue_gate``
     - 36
     - a marker queued or taken
   * - ``u_fifo.u_item_gate``
     - 113
     - an event or marker given to the window
   * - ``u_accidental.live_segment[0..7].u_live_gate``
     - 24 each
     - a hit on the segment, or the frame close
   * - ``u_accidental.u_read_gate``
     - 24
     - the selected snapshot differs from ``acc_count``
   * - ``u_counter.u_clear_gate``
     - 10
     - reset, and the clear of both banks after it
   * - ``u_drain.u_drain_gate``
     - 160
     - a drain starting or under way, a read in flight or a word in the slots
   * - ``u_pixel_output.u_east_gate``
     - 64
     - a word entering the east register
   * - ``u_pixel_output.u_queue0_gate``, ``u_queue1_gate``
     - 65 each
     - a word written to that queue entry
   * - ``u_core_access.u_access_gate``
     - 43
     - a request taken in the idle state
   * - ``u_core_access.u_response_gate``
     - 32
     - the table and register read states
   * - ``u_sequencer.u_number_gate``
     - 32
     - a lane's frame number differs from its copy
   * - ``u_config.u_counter_gate``
     - 40
     - a frame sent or discarded
   * - ``u_config.u_read_gate``
     - 32
     - the addressed register word differs from ``read_data_q``

The released gates stay: the snapshot gate of the accidental unit, the pixel
path's gate and the configuration registers' gate. The AHB slave's registers on
``hclk`` are not gated: the whole slave draws 0.17 mW, and its data registers sit
on port paths, whose clock arrival is held to the port-skew bound.

The gates are a patch of the revision's own, ``eco/lp/01_clock_gates.patch``,
applied to a copy of the RTL after the quarter-count patch. The revision's sign-off
configurations are ``signoff/lp/dsc_lane.toml`` and ``signoff/lp/dsc_top.toml``
(``dsc_lane_lp``, ``dsc_top_lp``), with ``power_mw`` goals of 15.97 and 68.75 mW
and, on the top, release 1.2's four bench goals. Its builds are
``build/*/dsc_lane_lp`` and ``build/*/dsc_top_lp``.

The spare-cell base
-------------------

The spare-cell base (release 1.6) is the low-power revision laid out again at
both levels with clusters of spare cells, so that a later change of function can
be made on the metal and via masks alone. It keeps release 1.5's RTL, function,
synthesized netlists, constraints, targets, power goals and footprint, and is a
drop-in for releases 1.0 to 1.5. Releases 1.0 to 1.5 stay as released.

Spare cells
~~~~~~~~~~~

Each cluster holds one fixed mix, chosen from the cells that the revision's
synthesized netlists use most (21,528 cells in both levels):

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - cell
     - count
     - use in the netlists
   * - ``sg13g2_inv_2``
     - 2
     - inverters are the most used gate (2,380)
   * - ``sg13g2_buf_4``
     - 1
     - buffers (1,366), at a drive that can take a long ECO net
   * - ``sg13g2_nand2_1``
     - 2
     - NAND2 (1,334, and 568 with an inverted input)
   * - ``sg13g2_nor2_1``
     - 1
     - NOR2 (794, and 567 with an inverted input)
   * - ``sg13g2_a21oi_1``
     - 1
     - AOI21 (779)
   * - ``sg13g2_o21ai_1``
     - 1
     - OAI21 (1,766)
   * - ``sg13g2_mux2_1``
     - 1
     - multiplexers, which synthesis maps to AOI22 and AOI221 (2,805 and 1,995)
   * - ``sg13g2_xor2_1``
     - 1
     - XOR and XNOR (585 and 844)
   * - ``sg13g2_antennanp``
     - 2
     - unconnected, for an ECO net that breaks the antenna rule
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - the design's scan flop (4,150 flops)
   * - ``sg13g2_slgcp_1``
     - 1
     - the design's clock gate, over the spare flop
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - ties of the cluster's inputs

Every spare input is tied inside its cluster, logic inputs and the flop's ``D``
low, the flop's ``RESET_B`` and the gate's ``GATE`` high. A tie drives at most 8
pins, the kit's fanout limit, which sign-off applies, so the 21 low pins take
three ties. Ties are joined after legalisation, each to the pins nearest to it.
The spare gate hangs on the root net of the cluster's clock before the clock
tree is built, so it becomes a branch of the free tree, balanced with the
others. Its test enable and the flop's are on ``scan_en``, taken from a nearby
flop's enable net with room for two more loads. The flop sits under the gate and
joins a chain of its clock after the nearest flop of that clock, so the chains
are longer by the clusters that join them. A metal-only ECO can then use the
flop, gated if it needs to be, by rewiring only the gate's enable and the flop's
``D``, ``RESET_B`` and ``Q``, and leaves the clock tree and the chains alone.

Logic spares, diodes and ties are ``dont_touch``. The flops and gates are not,
since the clock tree builder stops on a ``dont_touch`` flop, and are fixed in
place with their cluster.

Clusters stand on a regular grid over each level's core, in the top over the
core east of the partitions. A square's farthest point is half the sum of its
sides from its centre, so squares of at most 200 um both ways keep every cell
within about 200 um (Manhattan) of its own square's cluster. In the lane a square
gets a cluster when it holds logic at placement, which covers the window's
region north of the FIFO and the counter's band between the banks. In the top
every square whose centre lies on rows gets one, from the north edge past the
AHB slave, the tables and the pixel path to the south edge. The top's hold and
repair cells, which come after the spares, fill the rows along the partitions'
east pins, and a square that held no logic at placement would leave them out of
reach. A cluster stands at its square's centre, or, in the lane, where that lies
under a macro or its halo, at the square's logic cell nearest to the centre.
Legalisation moves its cells by at most 18 um. The top's west column of port
buffers and the channels between the partitions get no cluster and are out of
reach of a metal-only ECO.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 10 18 12

   * - level
     - grid
     - region (um)
     - clusters
     - spare cells
     - reach (um)
   * - lane
     - 8 x 5 squares of 180.2 x 180.7 um
     - 10 to 1452 east, 11 to 915 north
     - 26
     - 468 (3.5% of the cells, 0.47% of the core)
     - 180.1
   * - top
     - 3 x 19 squares of 183.4 x 198.7 um
     - 1502 to 2052 east, 11 to 3788 north
     - 51
     - 918 (5.5% of the cells, 0.16% of the core)
     - 194.0

The top's share, 5.5% of its cells, lies half a point over the plan's 2 to 5%,
because the rows along the partitions' pins take clusters of their own. Two top
clusters, beside the AHB slave, take ``hclk``, the others ``clk_core``.
The counts follow from the reach and the floorplan, are fixed in
``flow/spare/plan.tcl`` and are not changed to move a figure. The spare stage
stops when the grid gives another count.

The spare stage, ``flow/spare/spares.tcl``, places the clusters after the
placement of the level's logic and before the clock tree. ``make spares`` reports
every cluster with its place, the spares by type, the ties and their loads, each
spare flop's clock branch and chain, and the largest distance from a logic cell
to its nearest cluster, and fails on a layout that breaks the plan.

The slave's view of the core reset
----------------------------------

Release 1.7 changes how the AHB slave sees the core reset, in all four forms. Its
state machine reads ``core_rst_n`` through ``dsc_reset_status_sync`` on
``hclk``, a flop cleared by the pin and a two-flop synchroniser behind it, so
every input of its next-state logic changes at ``hclk`` edges alone. The request
flop alone keeps an asynchronous clear, from the top's synchronised core reset
through ``dsc_reset_sync`` on ``hclk``, and the acknowledge synchroniser is
cleared by the bus reset alone. The outcomes are in *Mistletoe-DSC ports and
registers*, section Requests that meet, and section Resets gives the effects of
a core reset.

The synchroniser takes the pin rather than the core synchroniser's output, so
the first access served after a core reset is still sampled at the fourth
``hclk`` edge after ``core_rst_n`` rises, and the third edge now always refuses.
The change is in the committed RTL, since every form takes it, and every form's
top is synthesized and laid out again. The lanes do not change.
