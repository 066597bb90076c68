Mistletoe-DSC ports and registers
=================================

The Mistletoe-DSC is seen from outside through four interfaces of ``dsc_top``: the
four west event lanes, the east pixel port, the AHB-Lite slave, and the clock,
reset and scan pins. Inside it, the lane partition ``dsc_lane`` is placed four
times and has its own ports, which the top connects. This document gives what
can be observed at these ports and registers. The word formats, the window rules
and the pixel arithmetic are in *Mistletoe-DSC specification*, sections Formats,
Lane partition and Top. This document describes release 1.2, which rounds the
pixel counts to the nearest count and keeps every port and register of the first
release. The changes are listed in *Mistletoe-DSC specification*, section
Changes after release 1.0.

Every ``clk_core`` port of either level is timed at the rising edge, and a
valid/ready transfer takes place when valid and ready are both high at an edge.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 7 9 11 53

   * - port
     - dir
     - width
     - clock
     - notes
   * - ``west_data``
     - in
     - 160
     - ``clk_core``
     - lane k in bits [40k+39:40k], one lane word each
   * - ``west_valid``
     - in
     - 4
     - ``clk_core``
     - bit k for lane k
   * - ``west_ready``
     - out
     - 4
     - ``clk_core``
     - bit k from lane k, registered, low in reset and during the bank clear
   * - ``east_data``
     - out
     - 64
     - ``clk_core``
     - pixel word, held while ``east_valid`` is high and ``east_ready`` low
   * - ``east_valid``
     - out
     - 1
     - ``clk_core``
     - low in reset
   * - ``east_ready``
     - in
     - 1
     - ``clk_core``
     -
   * - ``east_last``
     - out
     - 1
     - ``clk_core``
     - high with the 128th word of a frame
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS, a transfer when bit 1 is set
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE, only 3'b010 is served
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA, in the data phase
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY from the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT, high in reset and when idle
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA, valid with ``ahb_readyout`` high and ``ahb_resp`` 0 after a read
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP, 0 OKAY, 1 ERROR, 0 in reset
   * - ``hclk``
     - in
     - 1
     -
     - 50 MHz fabric clock, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - active low, asserted asynchronously
   * - ``clk_core``
     - in
     - 1
     -
     - 115.2 MHz
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - active low, asserted asynchronously
   * - ``clk_scan``
     - in
     - 1
     -
     - 25 MHz, scan shift only
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, changed only with both resets asserted
   * - ``scan_in``
     - in
     - 20
     - ``clk_scan``
     - bits [4k+3:4k] to lane k, bits [19:16] to the top's own chains
   * - ``scan_out``
     - out
     - 20
     - ``clk_scan``
     - as ``scan_in``, 0 before the chains are stitched

West port
~~~~~~~~~

Each lane is an independent valid/ready port. A word transfers at an edge where
``west_valid[k]`` and ``west_ready[k]`` are both high, and the lane puts no
other rule on ``west_valid``. ``west_ready[k]`` falls early by the words in
flight, so a word offered while it is high is taken. It is low while the lane is
in reset, during the 512-cycle bank clear after reset, while CTRL.enable is 0,
and while the FIFO or the marker queue could not take the words still in flight
(*Mistletoe-DSC specification*, section Input). Dropped words (reserved kinds,
events for another lane's strips) still transfer and are counted in DROPPED[k].

East port
~~~~~~~~~

A frame is 128 pixel words in global strip order, with ``east_last`` on the
last. Once ``east_valid`` is high, ``east_data``, ``east_last`` and
``east_valid`` hold until the word transfers. Only a core reset can take
``east_valid`` low before that, which cuts the frame short. ``east_ready`` may
stay low for any time without loss of a count, although a long hold stalls the
lanes and then ``west_ready``.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is seen in an address phase with ``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` high at an ``hclk`` edge. Once the slave has left reset, IDLE and
BUSY transfers and unselected cycles get a zero-wait OKAY. In the two ``hclk``
cycles after ``hresetn`` rises, ``ahb_readyout`` is low whatever the transfer,
which departs from AHB-Lite's rule for IDLE transfers (see Requests that meet).
Every access is a 32-bit word (``ahb_size`` 3'b010, ``ahb_addr[1:0]`` 0).

* A mapped access that is served holds ``ahb_readyout`` low while it crosses to
  the ``clk_core`` side and back, then ends with ``ahb_readyout`` high and OKAY.
  A read request is raised in the address phase, a write request one ``hclk``
  later with the data. ``ahb_readyout`` rises one ``hclk`` edge after the
  synchronised acknowledge is seen, and ``ahb_rdata`` comes from an ``hclk``
  register loaded at that edge.
* An access that is refused ends in the two-cycle ERROR response
  (``ahb_readyout`` low with ``ahb_resp`` 1, then ``ahb_readyout`` high with
  ``ahb_resp`` 1). A refused write has no effect. The cases are listed under
  Address map. Unmapped addresses, wrong sizes, misaligned addresses, writes to
  read-only registers and accesses while the core side is in reset are refused
  on ``hclk`` without a handshake. The WINDOW rules are checked on the
  ``clk_core`` side, so a refused WINDOW write waits for the handshake.

The number of wait states depends on the phase of the two clocks and on the
accesses before it, and is not fixed. A master must accept any number. On the
``clk_core`` side an access takes these cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - ``clk_core`` cycles after the request is seen
   * - table read
     - 3, plus 1 per hold against port A
   * - table write
     - 2, plus 1 per hold
   * - register read
     - 4
   * - register write
     - 2
   * - WINDOW write refused
     - 1
   * - refused on ``hclk``
     - none (the two-cycle ERROR response follows at once)


Lane partition ports
--------------------

Every port is in the ``clk_core`` domain. Every output is driven by a register,
and every input goes to a register, the ``cfg_*`` inputs aside, which must be
static while the lane is enabled.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 13 54

   * - port
     - dir
     - width
     - reset value
     - notes
   * - ``clk_core``
     - in
     - 1
     -
     - the partition's only clock
   * - ``core_rst_n``
     - in
     - 1
     -
     - the top's synchronised core reset, registered in the lane
   * - ``west_data``
     - in
     - 40
     -
     - lane word
   * - ``west_valid``
     - in
     - 1
     -
     -
   * - ``west_ready``
     - out
     - 1
     - 0
     - registered
   * - ``drain_start``
     - in
     - 1
     -
     - one-cycle pulse that starts the drain of the closed bank, ignored unless
       a closed bank waits and no drain runs
   * - ``drain_data``
     - out
     - 32
     - not reset
     - counter words of the closed bank in address order
   * - ``drain_valid``
     - out
     - 1
     - 0
     -
   * - ``drain_ready``
     - in
     - 1
     -
     - may fall at any time
   * - ``drain_last``
     - out
     - 1
     - 0
     - with word 511
   * - ``frame_toggle``
     - out
     - 1
     - 0
     - flips at the edge at which a bank closes
   * - ``frame_number``
     - out
     - 8
     - 0
     - number of the marker that closed the waiting bank, valid from the flip
       of ``frame_toggle`` until the next close
   * - ``acc_sel``
     - in
     - 3
     -
     - segment whose accidental snapshot is shown
   * - ``acc_count``
     - out
     - 24
     - 0
     - snapshot of segment ``acc_sel``, valid 2 cycles after ``acc_sel``
       changes
   * - ``cfg_enable``
     - in
     - 1
     -
     - 0 keeps ``west_ready`` low
   * - ``cfg_window``
     - in
     - 9
     -
     - W in ticks
   * - ``cfg_delay``
     - in
     - 9
     -
     - D in ticks
   * - ``cfg_lane``
     - in
     - 2
     -
     - lane number k, tied by the top
   * - ``status_dropped``
     - out
     - 16
     - 0
     - words dropped, saturating at 65535
   * - ``scan_en``
     - in
     - 1
     -
     -
   * - ``test_mode``
     - in
     - 1
     -
     -
   * - ``scan_in``
     - in
     - 4
     -
     - unused in the RTL
   * - ``scan_out``
     - out
     - 4
     -
     - tied to 0 in the RTL

``drain_data`` and ``drain_last`` hold while ``drain_valid`` is high and
``drain_ready`` low. The top discards a lane's frame by draining it without
passing the words on, so the lane has no discard port. The top drives the
``acc_sel`` of all four lanes from one register. The cycle relations between
these ports are listed in *Mistletoe-DSC specification*, section Latency
budgets.


Address map
-----------

Byte addresses are 16 bits. Reserved bits read 0 and writes to them are
ignored. Every register below is in the ``clk_core`` domain and is reset by the
core reset only, never by ``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 41 16

   * - address
     - name
     - access
     - contents
     - reset
   * - 0x0000 to 0x07FF
     - DEADTIME[512]
     - RW
     - word ``s*64 + i``: [15:0] factor ``F_i``, [31:16] slope ``S_i``,
       unsigned Q2.14
     - not reset
   * - 0x0800 to 0x0FFF
     - WEIGHT[512]
     - RW
     - word ``{strip[4:0], segment[2:0], binpair}``: [15:0] weight of bin
       2 x binpair, [31:16] of bin 2 x binpair + 1, unsigned Q2.14
     - not reset
   * - 0x1000
     - CTRL
     - RW
     - [0] enable, drives ``cfg_enable`` of all lanes
     - 1
   * - 0x1004
     - WINDOW
     - RW
     - [8:0] W, [24:16] D, both in ticks
     - W 32, D 96
   * - 0x1008
     - STATUS
     - RO
     - [3:0] closed frame waiting, bit k for lane k, [4] sequencer busy,
       [15:8] number of the last frame sent
     - 0
   * - 0x100C
     - FRAMES_SENT
     - RO
     - [15:0] frames sent east, wraps
     - 0
   * - 0x1010
     - FRAMES_DISCARDED
     - RO
     - [15:0] lane frames drained without output, wraps
     - 0
   * - 0x1014
     - PARAMS
     - RO
     - [4:0] ``WINDOW_DEPTH``
     - the parameter
   * - 0x1020 + 4k
     - DROPPED[k]
     - RO
     - [15:0] ``status_dropped`` of lane k
     - 0
   * - 0x1030 + 4k
     - LANE_FRAME[k]
     - RO
     - [7:0] ``frame_number`` of lane k
     - 0
   * - 0x1100 + 4(8k + s)
     - ACCIDENTAL[k][s]
     - RO
     - [23:0] accidental snapshot of lane k, segment s
     - 0

STATUS bit k is high while lane k's ``frame_toggle`` differs from the
sequencer's seen bit. STATUS[4] is high whenever the sequencer is not waiting,
that is while it chooses discards or drains a frame. FRAMES_SENT and
STATUS[15:8] are updated when a frame's ``east_last`` word transfers east.
FRAMES_DISCARDED is updated at each discarded lane's ``drain_last``.

An access ends in ERROR, and is not taken, in these cases:

* an address outside the map (any address in 0x0000 to 0xFFFF not listed),
* ``ahb_size`` other than 3'b010, or ``ahb_addr[1:0]`` not 0,
* a write to a read-only register,
* a WINDOW write while CTRL.enable is 1,
* a WINDOW write whose W and D break either rule of the history limit given
  in *Mistletoe-DSC specification*, section Window,
* any access while the ``clk_core`` side is in reset, as seen by the ``hclk``
  side (see Requests that meet).

A table word is read or written over AHB on the table's port B. A write takes
effect for every datapath read after it completes.

The pixel count of bin b in a strip is built from the bin count ``n_b`` of each
segment, the interpolated dead-time factor ``f`` of that segment and the weight
``W_b`` from WEIGHT, with ``f`` and ``W_b`` in the tables' Q2.14 units (1.0 is
0x4000)::

  c2_b = (n_b * f + 2^11) >> 12         scaled count in quarter counts, 21 bits
  v_b  = (c2_b * W_b + 2^15) >> 16      weighted count, 21 bits
  P_b  = min(65535, sum of v_b over the 8 segments)

Both shifts round half up. The datapath forms ``v_b`` from the whole count and
the quarters of ``c2_b`` with the same result for every input. The proof and the
widths are in *Mistletoe-DSC specification*, section Pixel datapath. For
example, a segment with ``n_b`` 1 whose dead-time point holds 0x0000_4800
(``f`` 1.125, slope 0) and whose weight is 0x5800 (1.375) adds 2 to its pixel
count. The exact value is 1.547, and releases 1.0 and 1.1 gave 1.


Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - two hits on one counter in consecutive cycles, or on the two halves of
       one counter word 0, 1 or 2 cycles apart
     - Every hit counts. The bypass forwards the whole word, so neither half is
       lost.
   * - two hits on one pixel segment within the window
     - Both count, since a pixel segment is never its own neighbour.
   * - an AHB table access and a datapath read of the same word in the same
       cycle
     - The AHB access, read or write, is held while port A reads that word,
       which is one cycle because the datapath never reads one table word on
       two edges running. The datapath read sees either the old or the new
       word, and the order is free. A frame drained during a table write may
       use old and new entries.
   * - a marker and a drain still in progress on the idle bank
     - The marker waits at the window exit and the window and FIFO output stop
       until the drain has completed. The marker passes at the edge after word
       511 transfers. ``west_ready`` falls when the FIFO is full. No count is
       lost.
   * - a marker and an event for the window in one cycle
     - Cannot occur, since one item enters per cycle.
   * - an AHB read of ACCIDENTAL[k][s] and a marker entering lane k's window
     - The read returns the snapshot of the most recent frame whose marker has
       entered the window. If both fall in one cycle, the read may return the
       old or the new snapshot, and the order is free. A read never mixes bits
       of two snapshots.
   * - an AHB read of STATUS, LANE_FRAME, DROPPED or a frame counter and its
       update
     - The read returns the value before or after the update, and the order is
       free.
   * - a WINDOW write while CTRL.enable is 1
     - ERROR. WINDOW keeps its value.
   * - a CTRL write that clears enable while words are in flight
     - ``west_ready`` falls a few cycles after the write completes. Every word
       taken before it falls is processed and counted.
   * - ``drain_start`` while the lane has no closed bank waiting
     - Ignored.
   * - an AHB access and a core reset
     - The ``hclk`` side sees the core reset through a synchroniser of
       ``core_rst_n`` on ``hclk``, at the third ``hclk`` edge after
       ``core_rst_n`` falls (the fourth if the fall comes within a flop's setup
       time of an edge). No request reaches the ``clk_core`` side once
       ``core_rst_n`` has fallen. An access whose address phase is sampled from
       that edge until the core reset ends, as below, ends in ERROR and is not
       started. An access still in progress at that edge ends in ERROR, unless
       the ``clk_core`` side completed it before the reset, in which case it
       ends OKAY, a read with the data that it read. A write that the
       ``clk_core`` side has already started completes and may have taken
       effect. A read that ends in ERROR returns no data.
   * - an AHB access and ``hresetn``
     - The ``clk_core`` side finishes any access it has started, and a started
       write may have taken effect. The master, reset by the same signal, sees
       nothing.
   * - an access in the first cycle after the core reset ends
     - An access sampled at the first, second or third ``hclk`` edge after
       ``core_rst_n`` rises ends in ERROR and is not started. From the fourth
       edge on, accesses are served. If ``core_rst_n`` rises within a flop's
       recovery time of an ``hclk`` edge, that edge may not count, and the
       first access served is then sampled at the fifth.
   * - an access in the first cycle after ``hresetn`` ends
     - The slave leaves reset on the second ``hclk`` edge after ``hresetn``
       rises. Until then it drives ``ahb_readyout`` low, so an address phase
       presented in the first cycle after the release is held by the master
       and is sampled, and served, once the slave runs. While ``hresetn`` is
       low, ``ahb_readyout`` is high.
   * - west words in the first cycle after the core reset ends
     - ``west_ready`` stays low until the bank clear has finished, so no word is
       taken before the lane can count it.
