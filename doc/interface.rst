Neighbor table interface
========================

The neighbor table answers lookups from eight forwarding pipelines. Each port sends a 12-bit neighbor index and gets
back the destination MAC address and egress port of that entry, in the order in which its lookups were accepted. A
configuration agent on a separate pair of 32-bit streams reads and writes entries and reports error counts. This
document gives everything that is visible at the ports, and is the reference for the testbench and the reference model.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. A transfer on a valid/ready interface takes
place at a rising edge at which both valid and ready are high.

Ports
-----

Port ``p`` of a per-port vector occupies bit ``p``, or field ``p`` (bits ``W*p+W-1`` to ``W*p`` for a field of width
``W``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.33 GHz or 1.2 GHz in operation by speed grade, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous
   * - ``lookup_valid``
     - in
     - 8
     - Lookup request valid, one bit per port
   * - ``lookup_index``
     - in
     - 8 x 12
     - Entry index of the request
   * - ``lookup_ready``
     - out
     - 8
     - The port can accept a lookup
   * - ``resp_valid``
     - out
     - 8
     - Response valid, one cycle per accepted lookup
   * - ``resp_hit``
     - out
     - 8
     - The entry is valid and was read without an uncorrectable error
   * - ``resp_uncorrectable``
     - out
     - 8
     - The entry was read with an uncorrectable (double-bit) error
   * - ``resp_mac``
     - out
     - 8 x 48
     - Destination MAC address of the entry
   * - ``resp_egress``
     - out
     - 8 x 8
     - Egress port of the entry
   * - ``cfg_in_valid``
     - in
     - 1
     - Configuration word valid
   * - ``cfg_in_ready``
     - out
     - 1
     - The agent can accept a configuration word
   * - ``cfg_in_data``
     - in
     - 32
     - Configuration word
   * - ``cfg_in_last``
     - in
     - 1
     - Last word of a configuration packet
   * - ``cfg_out_valid``
     - out
     - 1
     - Answer word valid
   * - ``cfg_out_ready``
     - in
     - 1
     - The receiver can accept an answer word
   * - ``cfg_out_data``
     - out
     - 32
     - Answer word
   * - ``cfg_out_last``
     - out
     - 1
     - Last word of an answer
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

``scan_en`` must be held low in operation. Scan shift leaves every register undefined, so a reset must follow it before operation. The scan chains are inserted by the physical flow, so ``scan_out`` is
constant low in the RTL.

Table entries
-------------

The table holds 4,096 entries. An entry has 57 data bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``mac``, destination MAC address
   * - 55:48
     - ``egress``, egress port
   * - 56
     - ``valid``

The index selects the memory that holds the entry.

.. list-table::
   :header-rows: 1

   * - Index bits
     - Meaning
   * - 2:0
     - Bank, 0 to 7
   * - 10:3
     - Row within the SRAM
   * - 11
     - SRAM within the bank (0 lower, 1 upper)

Each entry is stored as a 64-bit codeword: the 57 data bits in codeword bits 56:0 and seven check bits ``c0`` to
``c6`` in codeword bits 63:57.

Error correcting code
~~~~~~~~~~~~~~~~~~~~~

The code is an extended Hamming code (single-error correcting, double-error detecting). Data bit ``i`` is given the
column value ``h(i)``, the ``i``-th number, counting from zero, in the ascending list of the integers 1 to 63 that are
not powers of two (so ``h(0) = 3``, ``h(1) = 5``, ``h(2) = 6``, ``h(3) = 7``, ``h(4) = 9`` and ``h(56) = 63``). Check
bit ``c``\ :sub:`j` (``j`` = 0 to 5) has the column value 2\ :sup:`j`.

To encode, ``c``\ :sub:`j` for ``j`` = 0 to 5 is the XOR of the data bits ``i`` whose ``h(i)`` has bit ``j`` set, and
``c6`` is the XOR of the 57 data bits and ``c0`` to ``c5``. The stored codeword then has ``c0`` and ``c1`` inverted.
Because of the inversion, neither the all-zero nor the all-one word is a codeword, and both decode as uncorrectable.

To decode, ``c0`` and ``c1`` are inverted back. The syndrome ``s`` is the 6-bit XOR of the stored ``c0`` to ``c5``
with the check bits recomputed from the stored data, and ``q`` is the XOR of all 64 bits.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - Outcome
   * - 0
     - 0
     - No error
   * - 1
     - any
     - Single error, corrected. ``s = h(i)`` flips data bit ``i``. ``s = 0`` or a power of two means that a check bit
       was wrong, and the data is used as read.
   * - 0
     - not 0
     - Uncorrectable. The data is returned as read, without correction.

Examples, in hexadecimal:

.. list-table::
   :header-rows: 1

   * - Entry
     - Codeword
   * - ``0`` (invalid, all fields zero)
     - ``0600_0000_0000_0000``
   * - valid, egress ``05``, MAC ``0123_4567_89ab``
     - ``6905_0123_4567_89ab``

After reset the agent writes the codeword of the all-zero entry into every row of every SRAM, so every entry reads as
invalid with no error.

Lookups
-------

A port accepts a lookup when ``lookup_valid`` and ``lookup_ready`` are both high. ``lookup_ready`` comes from a
register and does not depend on ``lookup_valid`` in the same cycle. It is high when the port has room in its ingress
buffer and a free reorder tag. A port holds at most 64 lookups that are accepted and not yet answered. ``lookup_valid``
may be high with ``lookup_ready`` low, and the index may change while ``lookup_ready`` is low. Nothing is accepted
while ready is low.

Every accepted lookup gets exactly one response, on the same port, with ``resp_valid`` high for one cycle. Responses
leave each port in the order in which its lookups were accepted. There is no back-pressure on responses.

.. list-table::
   :header-rows: 1

   * - Output
     - Value in a cycle with ``resp_valid`` high
   * - ``resp_hit``
     - ``valid`` of the entry after correction, and no uncorrectable error
   * - ``resp_uncorrectable``
     - High if the codeword decoded as uncorrectable
   * - ``resp_mac``, ``resp_egress``
     - The entry's fields after correction, or as read if uncorrectable. Returned whether or not the entry is valid.

In a cycle with ``resp_valid`` low, ``resp_hit``, ``resp_uncorrectable``, ``resp_mac`` and ``resp_egress`` keep the
values of the port's last response. After reset and before the port's first response, ``resp_hit`` and
``resp_uncorrectable`` are low, and ``resp_mac`` and ``resp_egress`` are undefined.

Latency
~~~~~~~

Latency counts from the rising edge at which a lookup is accepted (cycle ``A``) to the rising edge at the end of the
cycle in which its ``resp_valid`` is high (cycle ``R``), as ``R - A``.

Port ``p`` reaches bank ``b`` once every eight cycles, in a fixed rotation. A lookup's turn is the turn of its port at
its bank in which it is launched, which is ``R - 11`` when its response does not wait for an earlier one. A lookup
joins an empty queue when every earlier lookup of its port and bank had its turn before this lookup was accepted. Such
a lookup is launched at the port's first turn at the bank at or after ``A`` and, unless its response waits for an
earlier one, is answered at ``R = A + 11 + w``, where ``w`` (0 to 7) is the wait for that turn. The wait depends on the rotation phase at the time of the accept, which
is not visible at the ports. The same latency holds for every port and bank.

A later response can also wait for an earlier one, because responses keep their order. A lookup that joins an empty
queue is therefore answered no later than the later of ``A + 11 + w`` and one cycle after the previous response of its
port, and so by ``A + 19`` unless it waits for an earlier response. This holds under any lookup and configuration
traffic.

For example, suppose port 3 reaches bank 2 at edges 358 and 366 and accepts a bank-2 lookup at edge 351 and another
at edge 359. The first has its turn at edge 358 and is answered at edge 369. The second was accepted after that turn,
so it joins an empty queue, has its turn at edge 366 and is answered at edge 377, even while a configuration access
waits for bank 2.

Throughput
~~~~~~~~~~

With every port offering a lookup in every cycle on uniformly random indices, the block answers at least 6.0 lookups per
cycle in total, and every port at least 0.5.

Configuration
-------------

The configuration agent takes packets on ``cfg_in`` and sends one answer on ``cfg_out`` for each packet, in packet
order. A packet is a sequence of 32-bit words with ``cfg_in_last`` high on its final word. The agent takes a new packet
only after the answer to the previous one has been transferred, so ``cfg_in_ready`` stays low while a packet is being
executed or answered.

``cfg_out`` follows the usual valid/ready rules. Once ``cfg_out_valid`` is high, it stays high and ``cfg_out_data`` and
``cfg_out_last`` stay unchanged until the word is transferred. ``cfg_out_ready`` may change in any cycle. It reaches
the answer output registers through a few gates, as ``lookup_valid``, ``cfg_in_valid`` and ``cfg_in_last`` reach
theirs, and "Neighbor table integration notes", section "Port timing", gives the setup that each input needs.

Header
~~~~~~

Every packet and every answer begins with a header word. An answer's header is an exact copy of its packet's first
word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - Marker, ``A5`` (hexadecimal)
   * - 23:20
     - Command
   * - 19:12
     - Sequence, not used by the agent and echoed in the answer
   * - 11:0
     - Entry index, in the layout of ``lookup_index``. Ignored by counter commands

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Packet words after the header
     - Answer words after the header
   * - 1
     - ``READ``: read an entry
     - none
     - status, entry low, entry high
   * - 2
     - ``WRITE``: encode and write an entry
     - entry low, entry high
     - status
   * - 3
     - ``WRITE_RAW``: write a codeword as given
     - codeword low, codeword high
     - status
   * - 4
     - ``READ_COUNTERS``: read the error counters
     - none
     - status, corrected count, uncorrectable count
   * - 5
     - ``CLEAR_COUNTERS``: read the error counters and clear them
     - none
     - status, corrected count, uncorrectable count
   * - 6
     - ``SET_COUNTERS``: load the error counters
     - corrected count, uncorrectable count
     - status

Entry low holds entry bits 31:0 (``mac[31:0]``). Entry high holds entry bits 56:32 in its bits 24:0
(``mac[47:32]`` in 15:0, ``egress`` in 23:16, ``valid`` in 24). Bits 31:25 of entry high are ignored on a write and
zero on a read. Codeword low and high hold codeword bits 31:0 and 63:32. ``WRITE_RAW`` stores the codeword without
checking it, so that errors can be injected.

Status word
~~~~~~~~~~~

Bits 3:0 hold the status code, and bits 31:4 are zero.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Done
   * - 1
     - ``CORRECTED``
     - ``READ`` only: a single-bit error was corrected, and the corrected entry is returned
   * - 2
     - ``UNCORRECTABLE``
     - ``READ`` only: the codeword is uncorrectable, and the entry is returned as read
   * - 8
     - ``BAD_HEADER``
     - The first word of the packet does not carry the marker
   * - 9
     - ``BAD_COMMAND``
     - The command code is not in the table above
   * - 10
     - ``BAD_LENGTH``
     - The packet has more or fewer words than its command takes

A packet with a bad header, an unknown command or a wrong length is consumed up to and including its
``cfg_in_last`` word, nothing is executed, and its answer is its first word followed by the status word. The checks
are made in the order of the table, so a packet with a bad header is answered with ``BAD_HEADER`` whatever its length.
A ``READ`` is answered in full whatever its outcome. The answer of every other command that passes the checks has
status ``OK``.

Error counters
~~~~~~~~~~~~~~

Two 32-bit counters count the SRAM reads of lookups that decoded with a corrected error and with an uncorrectable
error. They give the error rate that lookup traffic sees. A ``READ`` command is counted in neither counter, whatever
its outcome, and reports that outcome in its own status word (``CORRECTED``, ``UNCORRECTABLE``). Diagnostic software
tests the check and correct path by writing corrupted codewords with ``WRITE_RAW`` and reading them back with
``READ``, and those reads must not show up as errors of the traffic. Several lookups can report in one cycle, and
each is counted. The counters saturate at ``FFFF_FFFF`` and never wrap. They are zero after reset.

An event is a lookup's read that decoded with a corrected or an uncorrectable error. ``CLEAR_COUNTERS`` returns the
counts and clears them in one step, and ``SET_COUNTERS`` loads both counters. All three counter commands act at one
moment between the acceptance of the packet's last word and the appearance of its answer header on ``cfg_out``, and
every event is counted exactly once against that moment:

- The event of a lookup answered before the packet's last word is accepted comes before it. ``READ_COUNTERS`` and
  ``CLEAR_COUNTERS`` return it, and ``SET_COUNTERS`` overwrites it.
- The event of a lookup accepted after the answer header first appears comes after it, and adds to the counters that
  the command leaves (zero after ``CLEAR_COUNTERS``, the loaded values after ``SET_COUNTERS``).
- The event of a lookup in between falls on either side, once.

For example, after ``WRITE_RAW`` stores a codeword with one flipped bit at entry 5, a ``READ`` of entry 5 is answered
with ``CORRECTED`` and leaves both counters as they were, and three lookups of entry 5 then add 3 to the corrected
count. Up to release 1.3 the ``READ`` also added 1.

Reset notice
~~~~~~~~~~~~

After every reset the agent sends a reset notice before any answer: five words of ``A5F0_0000`` with
``cfg_out_last`` on the fifth. No answer is longer than four words, so a receiver that sees a packet of more than four
words knows that the block was reset. It must then discard that packet, which can hold the first words of an answer
cut by the reset, and treat every packet that it had sent without an answer as lost.

A reset can also cut a packet on ``cfg_in``. Words of it that are transferred after the reset are taken as a new
packet and answered after the notice, usually with ``BAD_HEADER``, so the receiver also discards answers whose header
matches no packet that it sent after the reset.

Meeting on one entry or resource
--------------------------------

Configuration write and lookups on one entry
  A ``WRITE`` or ``WRITE_RAW`` takes effect at one moment between the acceptance of its last packet word and the
  appearance of its answer header on ``cfg_out``. A lookup accepted after the answer header first appears returns the
  new entry. A lookup answered before the packet's last word is accepted returns the old one. A lookup in between
  returns either, whole and never mixed, and once one lookup of a port returns the new entry, every later lookup of
  that port to that entry does too. A ``READ`` follows the same rule as a lookup.

Two ports on one entry
  Both read the entry, and each returns its content at the time of its own read. The order between the ports is free.

The configuration access against lookups
  The configuration agent reaches bank ``b`` only through a slot in which no lookup is launched to that bank. While a
  configuration access waits for bank ``b``, a lookup that did not join an empty queue (as defined under Latency)
  gives up its turn once, and goes at its next turn. A lookup that joins an empty queue never gives up its turn, so
  the exact latency and the bound given under Latency hold with configuration traffic. A configuration access is
  therefore delayed without bound only while every turn at the bank carries a lookup that joined an empty queue, for
  example when all eight ports send that bank exactly one lookup every eight cycles. It completes once that pattern
  stops. How long an access waits otherwise is not specified.

Counter reads and clears against error events
  Given above under error counters. No event is lost or counted twice.

``READ`` commands and lookups on one corrupted entry
  Each lookup's read is counted once and the ``READ`` is never counted, in whatever order they reach the bank and
  however close together. The ``READ``'s status word and each lookup's ``resp_uncorrectable`` give the outcome of
  their own read.

Back-pressure on the answer stream
  While ``cfg_out_ready`` is low, the answer waits, and no further packet is accepted. Lookups are not affected.

Reset
-----

Reset is entered when ``rst_n`` is low at a rising edge of ``clk``. ``rst_n`` must stay low for at least three
consecutive rising edges, so that the synchronizer sees it after a metastable first sample. Edge 1 is the first edge
that samples ``rst_n`` low. ``rst_n`` is asynchronous, so the edge nearest its fall can miss it, and the next edge is
then edge 1. Counting from edge 1:

* ``lookup_ready`` and ``cfg_in_ready`` are low from edge 3 on, so nothing is accepted at edge 4 or later.
* From edge 4 on, every register behind the ports is cleared. ``resp_valid`` and ``cfg_out_valid`` are low, and
  every lookup and packet accepted before is discarded without a response. A response that appears before edge 4 is
  the correct response of an accepted lookup.

After ``rst_n`` rises, the agent writes every entry as invalid, which takes 256 cycles, and sends the reset notice.
``lookup_ready`` and ``cfg_in_ready`` rise once the table is written, within 300 cycles of the first edge that samples
``rst_n`` high. The error counters are zero and every entry is invalid. A reset of this block does not reset the
forwarding pipelines, which must drop their own record of unanswered lookups when they reset it.
