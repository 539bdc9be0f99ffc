Haro-RAST interface
===================

This page gives what you can see at the ports and registers of the two levels, ``haro_rast`` (the
macro) and ``rast_tile`` (the pixel tile, hardened once and placed ``NUM_TILES`` times), as built in
release 2.3 of the 1.2 GHz grade. Release 2.3 has release 2.2's ports and registers with a new
``REVISION`` value, and release 2.2 added two register fields to release 2.1, which has release 2.0's
ports and registers (section Release 2.2 differs). Release 2.0 has release 1.1's ports
and registers, with ``core_clk`` at 1.2 GHz, and every latency that this page states is the same in
cycles. Its result beats can leave one cycle later than release 1.1's for the same input, a delay that
this page leaves open (section Results). Release 1.0 differs in one register value, given at the end
of section Resets. Bit layouts of records and results, and every arithmetic rule, are in the
specification.

Every handshake in this page is valid/ready: a transfer completes on a rising edge of its clock
where both valid and ready are high. Once valid is high it stays high, with the data unchanged,
until the transfer completes. Ready may change at any time.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - function
   * - ``core_clk``
     - in
     - south
     - at most 1.2 GHz (0.833 ns) in functional mode (range in the specification, section Clocks),
       100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - south
     - asynchronous, active low, synchronized inside
   * - ``apb_clk``
     - in
     - south
     - 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - south
     - asynchronous, active low, synchronized inside
   * - ``splat_in_valid``
     - in
     - west
     - a beat is offered
   * - ``splat_in_ready``
     - out
     - west
     - the beat is taken
   * - ``splat_in_first``
     - in
     - west
     - the beat is a bin header (low on every record)
   * - ``splat_in_last``
     - in
     - west
     - the beat is the last of its bin (the header itself for an empty list)
   * - ``splat_in_data[255:0]``
     - in
     - west
     - header or splat record
   * - ``result_valid``
     - out
     - east
     - a pixel result is offered
   * - ``result_ready``
     - in
     - east
     - the frame writer takes it
   * - ``result_last``
     - out
     - east
     - the beat is pixel 255 of its bin
   * - ``result_data[127:0]``
     - out
     - east
     - pixel result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - south
     - APB3 control, on ``apb_clk``
   * - ``apb_paddr[11:0]``
     - in
     - south
     - byte address
   * - ``apb_pwdata[31:0]``
     - in
     - south
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - south
     - read data, valid in the access phase while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - south
     - high in the access phase, low while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - south
     - error on an unmapped address, recorded in ``ERROR.ACCESS_ERROR``
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - south
     - chain inputs: 0 to 15 on ``core_clk``, 16 on ``apb_clk``
   * - ``scan_out[16:0]``
     - out
     - south
     - chain outputs

Splat input
~~~~~~~~~~~

A bin is sent as one header beat, with ``splat_in_first`` high, followed by its records in
front-to-back order. ``splat_in_last`` is high on the last beat of the bin, which is the header
itself when the list is empty. The header holds ``bin_x`` in bits 7:0 and ``bin_y`` in bits 15:8,
and its other bits are ignored.

``splat_in_first`` is read only while the block waits for a header. A beat taken while it waits,
with ``splat_in_first`` low, is discarded, so after a core reset that cut a list short the rest of
that list is dropped until the next header arrives. ``splat_in_first`` must be low on every record.
Inside an open list it is ignored, and the beat is stored as a record.

Records past the 256th of a list are taken and dropped. The bin is then rendered with its first
256 records and ``ERROR.LIST_OVERFLOW`` is set.

A header is taken only when one of the two list buffers is free and ``CTRL.ENABLE`` (as seen in
the core domain) is 1. While no list is open and either condition fails, ``splat_in_ready`` is low.
Once a header has been taken, records are taken at one per cycle until the list ends.

``CTRL.ENABLE`` is 0 after an APB reset, so the block takes no header until software has written it
to 1. After the ``apb_clk`` edge that completes that write, with a list buffer free and the core out of
reset, ``splat_in_ready`` rises after the third ``core_clk`` rising edge, or after the fourth when the
synchronizer takes an edge more, and a header offered then is taken on the next edge. Bring the block
up in this order: release both resets, set up the frame writer, and then write 1 to ``ENABLE``.

Results
~~~~~~~

Each bin gives 256 result beats, pixel index 0 to 255 in order, with ``result_last`` on pixel 255.
Bins leave in the order their headers were taken. ``result_valid`` can stay low for any number of
cycles between beats, and the block holds a beat until ``result_ready`` takes it. The time from a bin's
records to its result beats is not specified, because it depends on the list lengths, on early
termination and on the bins ahead of it.

APB
~~~

The slave follows APB3 with no wait states: every access phase has ``apb_pready`` high, except
while the APB domain is in reset, when ``apb_pready`` is low and no transfer completes. An
address that is not listed below, or that is not a multiple of 4, completes with
``apb_pslverr`` high and read data 0. Its only effect is to set ``ERROR.ACCESS_ERROR``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - bits 31:16 are 0x4852, bits 15:8 ``REVISION`` are 0x23 (bits 15:12 the major release,
       bits 11:8 the minor), bits 7:0 are ``NUM_TILES``
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``, reset 0. When 0, no further header is taken; lists and bins already taken
       are rendered and sent
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``IDLE``, bit 1 ``STOPPED``, bits 3:2 list buffer 1:0 holds a list, bits 5:4 result
       buffer 1:0 holds results
   * - 0x00C
     - ``BIN_COUNT``
     - RO
     - bits 15:0 count the bins whose last result beat has been sent, modulo 65536
   * - 0x010
     - ``ERROR``
     - W1C
     - bit 0 ``LIST_OVERFLOW``, set when a list had more than 256 records. It sets on the third
       ``apb_clk`` rising edge after the ``core_clk`` edge that takes the list's 257th record, or on the
       fourth when the synchronizer takes an edge more. Bit 1
       ``ACCESS_ERROR``, set when an APB access completes with ``apb_pslverr`` high. Both are 0
       after an APB reset, and a write of 1 clears a bit without changing the other

Writes to read-only registers complete without error and change nothing. Bits not listed read 0
and ignore writes.

``IDLE`` is 1 when no list is open or held, no group is running and no result is held. Result buffer
bits 5:4 are 1 from the start of a bin that uses the buffer until its last beat has been sent. Bins
take list buffers 0 and 1 in turn, and result buffers 0 and 1 in turn, from buffer 0 after a core reset.
``STOPPED`` is 1 when ``ENABLE`` has reached the core as 0, ``splat_in_ready`` is low and the core is
idle, all at the same time.
Before you reset the core or stop ``core_clk``, clear ``ENABLE`` and wait for ``STOPPED``: a bin
whose header was taken in the cycles before ``ENABLE`` reached the core keeps ``STOPPED`` at 0 until
its last result beat has been sent. ``IDLE`` alone can read 1 for up to three ``apb_clk`` cycles, or four
when the synchronizer takes an edge more, after such a header was taken.

Every status bit crosses from the core through its own two-stage synchronizer, so bits read in one
access can come from different core cycles. The core's status register follows the core by at most
two ``core_clk`` cycles, and a read shows that register as it was two ``apb_clk`` cycles before the
access completes, or three when a synchronizer takes an edge more. ``BIN_COUNT`` crosses as a Gray
code and never reads a value that the core's count did not hold.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - An overflow and a write of 1 to ``ERROR.LIST_OVERFLOW`` in the same ``apb_clk`` cycle
     - the bit stays 1
   * - An overflow and a write of 1 to ``ERROR.ACCESS_ERROR`` alone in the same ``apb_clk`` cycle
     - ``LIST_OVERFLOW`` sets and ``ACCESS_ERROR`` clears
   * - An access with ``apb_pslverr`` high and a write of 1 to ``ERROR.ACCESS_ERROR``
     - they cannot complete in the same cycle, because one access completes per ``apb_clk`` cycle, so
       the later of the two decides the bit
   * - A write of 0 to ``CTRL.ENABLE`` while a header is being taken
     - the header is taken and its bin is rendered; ``STOPPED`` stays 0 until it has been sent
   * - A header offered while both list buffers are held
     - it waits with ``splat_in_ready`` low until the older buffer is released
   * - A new bin while both result buffers hold results
     - the bin does not start until one result buffer has been drained
   * - A core reset while a bin is being received, rendered or sent
     - every list, group and result in the core is dropped; no further beat of them is sent
   * - An APB access during a core reset
     - completes as usual. ``STATUS`` reads ``IDLE`` 1, the buffer bits 0, and ``STOPPED`` 1 exactly when
       ``ENABLE`` has reached the core as 0. ``BIN_COUNT`` holds its last value (0 after an APB reset)
       until the APB side has seen the core leave reset and two ``apb_clk`` cycles more, at most eight
       ``apb_clk`` cycles after ``core_rst_n`` rises, and then reads 0. An access with ``apb_pslverr``
       high sets ``ERROR.ACCESS_ERROR``, and a write of 1 clears it, as at any other time
   * - An APB reset alone
     - ``CTRL.ENABLE`` returns to 0 and both bits of ``ERROR`` to 0. The core renders and sends the
       lists and bins it has taken, and ``BIN_COUNT`` reads the core's count once the reset ends. A
       header can still be taken until the third ``core_clk`` rising edge after the fifth ``apb_clk``
       rising edge that follows the fall of ``apb_rst_n``, and none after that until ``ENABLE`` is
       written to 1 again
   * - An APB reset that meets an access with ``apb_pslverr`` high, under way when ``apb_rst_n`` falls
       or started while ``apb_pready`` is low
     - An access phase that ends before ``apb_pready`` falls completes and sets
       ``ERROR.ACCESS_ERROR``, which the reset then clears. An access phase that meets ``apb_pready``
       low waits, completes once ``apb_pready`` is high again, and then sets ``ACCESS_ERROR``

Release 2.2 differs
~~~~~~~~~~~~~~~~~~~

In release 2.2, ``REVISION`` reads 0x22, and every other field is as this page gives it.
``ERROR.ACCESS_ERROR`` behaves the same in both releases. Release 2.1 and every release before it
have neither field: ``ID`` bits 15:8 read 0, and ``ERROR`` bit 1 reads 0 and ignores writes, so an
access with ``apb_pslverr`` high leaves no record. A driver can tell release 2.2 and later from them
by a ``REVISION`` other than 0. Software written for release 2.1 also runs on releases 2.2 and 2.3 if
it tests ``ERROR.LIST_OVERFLOW`` alone and not the whole register, because bit 1 can read 1.

Resets
------

Both resets are asynchronous inputs, synchronized by three flip-flops into their own domain, and
then act synchronously. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - minimum assertion
     - effect at the ports
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``apb_clk`` cycles, whichever is longer
     - ``splat_in_ready`` and ``result_valid`` are low after the fourth ``core_clk`` rising edge that
       follows the fall of ``core_rst_n``, until the reset has ended. A transfer that completes before
       then is dropped by the reset. After ``core_rst_n`` rises, ``splat_in_ready`` can rise after the
       fifth ``core_clk`` edge, and a header offered then is taken.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - ``apb_pready`` is low after the fourth ``apb_clk`` rising edge that follows the fall of
       ``apb_rst_n``, and high again after the fourth edge that follows its rise. An access phase that
       ends before it falls completes, and its write is then lost to the reset. ``CTRL.ENABLE`` and both
       bits of ``ERROR`` are 0 after the reset.

Edges are counted from the first rising edge after the pin changes.

A core reset alone sets no error and tears no count: the APB side holds ``BIN_COUNT`` and reloads its
overflow reference while the core is in reset and for two ``apb_clk`` cycles after. It leaves
``CTRL.ENABLE`` as it was, so with ``ENABLE`` at 1 a header offered after the fifth edge is taken, and
with ``ENABLE`` at 0 ``splat_in_ready`` stays low until software writes it. It also leaves both bits of
``ERROR`` as they were. An APB reset alone leaves the lists and bins already taken running,
and clears ``ENABLE`` and ``ERROR``.

Release 1.0 differs
~~~~~~~~~~~~~~~~~~~

In release 1.0, ``CTRL.ENABLE`` is 1 after an APB reset, so the block takes a header as soon as the core
leaves reset, and an APB reset alone lets the core go on taking headers. Software written for release
1.1 or 2.0, which writes ``ENABLE`` to 1 after reset, also runs on release 1.0.

Tile ports
----------

The tile has one clock, ``core_clk``, and a synchronous reset, ``rst_n``, driven by the top's reset
pipeline. Every input except ``res_ready`` and ``scan_en`` goes straight into a register at the pin, and
every output comes straight from a register. ``res_ready`` feeds a short path into the output
registers, and ``scan_en`` drives the test enables of the clock gates. Because ``rst_n`` is registered at
the pin, the tile is in reset from the second edge with ``rst_n`` low, and no record beat may reach the
pins in the first cycle after ``rst_n`` rises. ``rst_n`` must stay low for at least 2 ``core_clk``
cycles, and a reset of that length drops every pair in flight, whatever the pipeline held. Reset clears
``grp_done`` and ``grp_tag`` to 0, and the top's first start on each bank after reset carries tag 1.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - function
   * - ``core_clk``
     - in
     - west
     - clock
   * - ``rst_n``
     - in
     - west
     - synchronous reset, active low
   * - ``rec_valid``
     - in
     - west
     - a record beat is on the broadcast
   * - ``rec_beat[1:0]``
     - in
     - west
     - beat number 0 to 3
   * - ``rec_data[63:0]``
     - in
     - west
     - beat b carries record bits 64b+63 to 64b
   * - ``rec_start``, ``rec_end``, ``rec_null``
     - in
     - west
     - group start, group end, null record; read on beat 0
   * - ``rec_bank``, ``rec_tag``
     - in
     - west
     - pixel bank of the record's group and its use tag; read on beat 0
   * - ``pix_quad[5:0]``, ``pix_active``
     - in
     - west
     - the tile's quad in the group, and whether it has one; read on beat 0 of a start record
   * - ``grp_done[1:0]``
     - out
     - west
     - bank b: every pixel of its latest group has stopped
   * - ``grp_tag[1:0]``
     - out
     - west
     - bank b: the use tag of the group that ``grp_done[b]`` describes
   * - ``res_valid``
     - out
     - east
     - a pixel result is offered
   * - ``res_ready``
     - in
     - east
     - the collector takes it
   * - ``res_bank``, ``res_slot[1:0]``
     - out
     - east
     - bank and slot (pixel of the quad) of the result
   * - ``res_data[91:0]``
     - out
     - east
     - result bits 91:0 of the result beat (colors, normal, depth, final T)
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - west
     - chain inputs
   * - ``scan_out[3:0]``
     - out
     - east
     - chain outputs

Broadcast
~~~~~~~~~

Records arrive on a fixed grid of four cycles. A grid slot carries the four beats of one record on
consecutive cycles, with ``rec_beat`` counting 0 to 3, or nothing, with ``rec_valid`` low for all four
cycles. Flags are read on beat 0. A record with ``rec_start`` opens a group on bank ``rec_bank``:
the tile then resets that bank's four pixels, takes ``pix_quad`` and ``pix_active`` for it, and records
``rec_tag``. A record with ``rec_end`` closes it. One record can carry both. A null record
(``rec_null`` high) changes no pixel, and its data beats are ignored.

Quad q covers the pixels (2(q mod 8) + dx, 2(q div 8) + dy) of the bin, and slot k = 2dy + dx.

Group status
~~~~~~~~~~~~

A bank must not be restarted sooner than 33 cycles after its previous start, because the tile reads a
bank's tag when the start record reaches its last stage. The top waits for every active tile's four
results before it restarts a bank, which takes longer. ``grp_done[b]`` is 1 while all four pixels of bank
b have stopped (final T below the threshold) in
the group whose tag ``grp_tag[b]`` shows. For a few cycles after a bank restarts, ``grp_done[b]`` can read
0 while ``grp_tag[b]`` still shows the old group's tag. ``grp_tag[b]`` takes a group's tag no earlier than the cycle
after all four pixels of the bank have been reset for that group, so the pair (``grp_done[b]``,
``grp_tag[b]``) never shows done with a new tag from an old group. An inactive tile reports nothing
useful on these ports and the top ignores them.

Results from the tile
~~~~~~~~~~~~~~~~~~~~~

After a group's end record has passed the accumulators of all four slots, the tile offers the four
results of that bank, slot 0 first. Results of two banks leave in the order their groups ended.
An inactive tile never raises ``res_valid``, even when the top restarts a bank while the inactive
tile still has pairs of that bank's previous group in flight. The top decides when a bank can start a new group: it
counts four results from every active tile.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every flop of the kit's scan library has
only an inverted output, so a chain of odd length delivers ``scan_in`` inverted at its ``scan_out``, and a
chain of even length delivers it as sent. ``make scan-check BLOCK=NAME`` prints each chain's length and
polarity. The tile's four chains are of equal length (934 flops in the placed layout of the first full
pass).
