Kelpfish-LPM interface
======================

Kelpfish-LPM assigns a VLAN result to each packet header by a longest-prefix
match on a 64-bit key taken from the header. This document specifies what is
seen at the ports of the top ``kelpfish_lpm`` and of the hardened slice
``lpm_slice``, the table format in the SRAMs, the ring frames and the register
map. It is written so that a testbench can be built from it alone. It also
covers the 8-port variant, whose top and slice are ``kelpfish_lpm8`` and
``lpm_slice8`` (Products).

Conventions
-----------

Bit 0 is the least significant bit. Multi-byte fields of the header window are
big-endian: byte 0 of the window is ``hdr_data[639:632]`` and byte ``n`` is
``hdr_data[639-8n -: 8]``. Core clock cycles are cycles of ``clk`` (8.0 ns).
Ring cycles are cycles of ``ring_clk`` (40 ns).

Products
--------

The block is built as two products from the same RTL. The 24-port block serves
a switch with 24 GbE ports and two 10GbE uplinks, and the 8-port variant a
switch with 8 GbE ports and the two uplinks. The variant has two walk engines
per slice instead of four. Ports, table format, ring frames, registers, resets
and test modes are the same in both products, except for the values that this
document gives by product.

.. list-table::
   :header-rows: 1

   * - Item
     - 24-port block
     - 8-port variant
   * - Top module
     - ``kelpfish_lpm``
     - ``kelpfish_lpm8``
   * - Slice module
     - ``lpm_slice``
     - ``lpm_slice8``
   * - Top and slice RTL
     - ``rtl/top/kelpfish_lpm.sv``, ``rtl/slice/lpm_slice.sv``
     - ``rtl/top/kelpfish_lpm8.sv``, ``rtl/slice/lpm_slice8.sv``
   * - Walk engines per slice
     - 4
     - 2
   * - ``ID`` register
     - 0x4B4C504D ("KLPM")
     - 0x4B4C5038 ("KLP8")
   * - ``CONFIG`` occupancy threshold at reset
     - 12
     - 6
   * - Line rate at minimum frames
     - 65.48 Mpps
     - 41.67 Mpps

Software tells the products apart by reading ``ID``. The reset threshold is
three quarters of the key slots of a slice (16 or 8). The layout, abstract,
netlist and timing views of each level carry its cell name, so those of the
variant are named ``kelpfish_lpm8`` and ``lpm_slice8`` (for example
``kelpfish_lpm8.lef`` and ``lpm_slice8_slow.lib``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - core
     - Core clock, 125 MHz. Also the shift clock in test modes.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - 1
     - in
     - ring
     - Ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low, asserted asynchronously.
   * - ``hdr_valid``
     - 1
     - in
     - clk
     - A header is offered. It may be withdrawn or changed before it is taken.
   * - ``hdr_ready``
     - 1
     - out
     - clk
     - The block takes the header in this cycle if ``hdr_valid`` is high.
   * - ``hdr_data``
     - 640
     - in
     - clk
     - First 80 bytes of the frame, from the destination MAC address on.
   * - ``hdr_tag``
     - 16
     - in
     - clk
     - Tag returned with the result.
   * - ``hdr_port``
     - 5
     - in
     - clk
     - Ingress port (0 to 25).
   * - ``res_valid``
     - 1
     - out
     - clk
     - A result is offered. It is held with its data until taken.
   * - ``res_ready``
     - 1
     - in
     - clk
     - The receiver takes the result in this cycle if ``res_valid`` is high.
   * - ``res_tag``
     - 16
     - out
     - clk
     - Tag of the header.
   * - ``res_data``
     - 40
     - out
     - clk
     - Result fields, below.
   * - ``ring_in_valid``, ``ring_in_sof``
     - 1, 1
     - in
     - ring_clk
     - Beat present, first beat of a frame.
   * - ``ring_in_data``
     - 16
     - in
     - ring_clk
     - Beat data.
   * - ``ring_out_valid``, ``ring_out_sof``
     - 1, 1
     - out
     - ring_clk
     - Beat present, first beat of a frame.
   * - ``ring_out_data``
     - 16
     - out
     - ring_clk
     - Beat data.
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in the test modes. Held at 0 in mission mode.
   * - ``scan_en``
     - 1
     - in
     - clk
     - 1 while the chains shift.
   * - ``scan_in``
     - 12
     - in
     - clk
     - Chain inputs. Bits ``2s+1:2s`` feed slice ``s``, bits 11:8 the top.
   * - ``scan_out``
     - 12
     - out
     - clk
     - Chain outputs, numbered as ``scan_in``. 0 while ``test_mode`` is low.

A transfer on the header link or the result link happens in a cycle in which
both valid and ready are high. ``hdr_ready`` does not depend combinationally on
``hdr_valid``, and ``res_valid`` does not depend on ``res_ready``.

Result fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
     - Meaning
   * - 15:0
     - result
     - The 16-bit result of the longest matching prefix, 0 on a miss
   * - 16
     - hit
     - A prefix matched
   * - 17
     - parity
     - The walk met a node with a parity error (hit is then 0)
   * - 19:18
     - kind
     - Key kind, below
   * - 20
     - nokey
     - The header carried no key (kind, hit, length and nodes are 0)
   * - 21
     - version
     - Table version that served the lookup, or for a result without a key the version current when its header was dispatched
   * - 28:22
     - length
     - Length of the matching prefix, 0 to 64 (0 on a miss)
   * - 33:29
     - port
     - ``hdr_port`` of the header
   * - 35:34
     - slice
     - Slice that walked the key (0 for a result that did not reach a slice)
   * - 39:36
     - nodes
     - Trie nodes read by the walk, 0 to 15

Results return in any order. Each header taken produces exactly one result,
with its tag. Two headers with the same tag are allowed. Their results are then
told apart only by their data.

Key kinds and extraction
------------------------

The Ethernet type is at byte 12. A type of 0x8100 or 0x88A8 is a VLAN tag, and
the type is then read 4 bytes further on, for up to two tags. The L3 header
starts at byte ``L`` = 14, 18 or 22 after the last type read. A third tag gives
no key.

.. list-table::
   :header-rows: 1

   * - kind
     - Packet
     - Condition
     - Key (64 bits)
   * - 0
     - IPv4
     - type 0x0800
     - source address (bytes ``L+12`` to ``L+15``) in key bits 63:32, bits 31:0 zero
   * - 1
     - IPv6
     - type 0x86DD, not kind 3
     - upper 64 bits of the source address (bytes ``L+8`` to ``L+15``)
   * - 2
     - ARP
     - type 0x0806, hardware type 1 (bytes ``L``, ``L+1``), protocol type 0x0800 (bytes ``L+2``, ``L+3``)
     - sender protocol address (bytes ``L+14`` to ``L+17``) in bits 63:32, bits 31:0 zero
   * - 3
     - Neighbor Solicitation for duplicate address detection
     - type 0x86DD, next header 58 (byte ``L+6``), all 16 source bytes zero, ICMPv6 type 135 (byte ``L+40``), first target byte (``L+48``) not 0xFF
     - upper 64 bits of the target address (bytes ``L+48`` to ``L+55``)

Any other header has no key and returns a result with ``nokey`` set. Kinds 0
and 2 are looked up in the IPv4 trie, kinds 1 and 3 in the IPv6 trie. A key
whose trie has no valid table in the current version returns a miss with
``nokey`` clear, ``slice`` 0 and ``nodes`` 0.

A Neighbor Solicitation is invalid when its target is a multicast address (RFC
4861, Neighbor Discovery for IP version 6, section 7.1.1). This is the only
validity test of that section that the block makes. A solicitation with an
all-zero source whose first target byte is 0xFF is therefore kind 1, and its
key is the upper half of its source, which is zero. Release 2.1 and earlier
keyed it as kind 3 on its target.

.. list-table::
   :header-rows: 1

   * - Validity test of RFC 4861, section 7.1.1
     - Byte
     - Made
   * - Target address not multicast
     - ``L+48``
     - yes, a failing solicitation is kind 1
   * - IP hop limit 255
     - ``L+7``
     - no
   * - ICMP code 0
     - ``L+41``
     - no

The hop limit and code tests are not made because the key extraction chooses
the kind in its second stage from what its first stage registers (the type, the
result of the solicitation test, the source and the target), and bytes
``L+7`` and ``L+41`` are not registered. A solicitation with another hop limit
or code is still kind 3 when it meets the conditions of the table of kinds. The
remaining tests of the section, on the checksum, the message length, the
options and the destination of a solicitation from the unspecified address, are
not made either.

Table format
------------

Each slice holds the same table in four banks of 512 words of 64 bits. A word
pointer has 11 bits: the bank in bits 10:9 and the row in bits 8:0. Software
writes every word to all four slices at once.

There are two tries (IPv4 and IPv6) and two versions. Each trie of each version
has a root array, a table-valid bit and a root base. The root base is a 5-bit
number ``B``. The root array occupies rows ``16B`` to ``16B+15`` of all four
banks.

Root array
~~~~~~~~~~

The root array has 256 entries of 16 bits, indexed by key bits 63:56. Entry
``i`` is held in bank ``i[3:2]``, row ``{B, i[7:4]}``, bits ``16*i[1:0] +: 16``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - type: 1 for a node pointer, 0 for a result index
   * - 14:11
     - length code: 0 when no prefix of length 8 or less covers the entry, else the length of the longest such prefix plus one
   * - 10:0
     - node pointer (word pointer of the depth-0 node) or result index

An entry of type 0 with length code 0 is a miss, and the walk ends after one
read. An entry of type 0 with length code ``c`` > 0 is a hit of length ``c-1``
with the result at index ``{2'b00, field}`` (so such results lie in bank 0).

Nodes
~~~~~

A node is one word and covers four key bits. The node at depth ``k`` (0 for the
node that a root entry points to) uses the nibble ``key[55-4k -: 4]`` and holds
the prefixes of lengths ``8+4k`` to ``8+4k+3``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - external bitmap: bit ``j`` set when a child exists for nibble ``j``
   * - 47:33
     - internal bitmap: bit ``(1 << l) - 1 + (nibble >> (4 - l))`` set when the prefix of length ``8+4k+l`` that the key's first ``l`` nibble bits select is in the table (``l`` = 0 to 3)
   * - 32:22
     - child base pointer
   * - 21:9
     - result base index
   * - 8:0
     - parity

Parity is odd and interleaved. With ``d`` = word bits 63:9 (``d[0]`` = bit 9),
bit ``i`` of the parity field is the inverse of the XOR of every ``d[j]`` with
``j mod 9 = i``. A word of all zeros or all ones therefore fails parity.

The longest internal match is the largest ``l`` whose bit is set. Its result
index is the result base plus the number of set internal bits below that bit.
A match at depth 0 with ``l`` = 0 is the covering prefix of the root entry and
has the length that the root entry's length code gives. Every other match at
depth ``k`` has length ``8+4k+l``. A deeper match replaces a shallower one.

When external bit ``nibble`` is set the walk continues to the child at bank
``base[10:9]``, row ``base[8:0] + n`` (9-bit sum, the bank does not change),
where ``n`` is the number of set external bits below ``nibble``. The external
bitmap is ignored at the deepest node of a trie (depth 6 for IPv4, whose
lengths end at 32, and depth 14 for IPv6, whose lengths end at 64).

Results
~~~~~~~

A result index ``x`` has 13 bits. The result is held in word pointer
``x[12:2]``, bits ``16*x[1:0] +: 16``. When the walk ends with a match it reads
that word (one more bank read) and returns the result. A walk with no match
returns a miss without reading a result word.

A node that fails parity ends the walk at once with ``parity`` set, ``hit``
clear, result 0 and length 0, and its pointer is logged (``PERR_LOG``). Root
entries and result words carry no parity.

The longest walks are 9 reads for IPv4 (root, 7 nodes, result) and 17 for IPv6
(root, 15 nodes, result).

Table builder rules
~~~~~~~~~~~~~~~~~~~

The rates below hold for tables built to these rules. A child array lies in one
bank and does not cross row 511. Child arrays and result blocks are spread over
the banks so that no walk of the table reads more than five of its words from
one bank.

Versions and commits
--------------------

Keys are stamped with the current version when they are dispatched and are
walked in that version to the end. Software builds the next table in the
inactive version, writes its root bases (``ROOT_BASE0`` or ``ROOT_BASE1``) and
commits. Commits are numbered from 1 after a core reset, modulo 256.

A commit waits until every earlier table write has been performed in every
slice, and until no walk of the inactive version is in flight. It then makes the
inactive version current and sets that version's table-valid bits from the
commit's flags. A walk is in flight from the cycle in which it is dispatched
until its result has entered the collector from the slice, and its count is
decremented there whatever ``res_ready`` does. A key that goes to the miss
stream (no key, or no valid table in the current version) is not counted.

Once no walk of the version that a commit retired is in flight, the core
reports that commit's number as drained (``COMMIT_STATUS``). Software may then
rewrite words that only the retired version reaches. A ring read can pass
posted writes that are still in the crossing FIFO, so a read answered right
after a commit can show an older status. Software therefore reads its commit's
number from ``RING_STATUS`` and waits until the drained number equals it.

A write and a lookup can meet on one word. A lookup never reads a word that its
version can reach while software rewrites it, if software keeps the rule above.
When software does rewrite a reachable word, a read that is granted in the same
cycle as the write, or later, returns the new word, and an earlier read returns
the old word.

Slices
------

Dispatch sends each key to one of four slices. It fills slices in order 0 to 3,
sending a key to the lowest-numbered slice in service that has room and whose
walks in flight are fewer than the occupancy threshold (``CONFIG``), else to the
lowest-numbered slice in service that has room. A slice is in service when its ``SLICE_CTRL``
bit is set and its current version is not stale. Keys are served in any order.

Software takes slice ``s`` out of service by clearing its ``SLICE_CTRL`` bit.
When ``SLICE_STATUS`` shows it empty, software may start memory BIST on it
(``BIST_CTRL``). A start on a slice that is in service, not empty or still
running BIST is ignored and sets the rejected bit. A start on another slice
while one runs is taken, and the done bit and the last-slice field then follow
the later start. While BIST runs the slice
discards table writes. A BIST start marks both versions of the slice stale.
The slice is given no table-valid bit of a stale version, and takes no keys
while the current version is stale. A commit with the full-reload flag set makes the version it publishes
fresh in a slice when the slice's BIST has ended and no table write since the
previous commit was missed by the slice. A write is missed when it was
broadcast before the BIST start or while ``SLICE_STATUS`` shows BIST running.
The fresh version's table-valid bits reach the slice before the flip, and the
slice takes keys from the flip on. Software then sets the slice's
``SLICE_CTRL`` bit again. The other version stays stale until a later
full-reload commit publishes it, so software reloads in full once for each
version after a BIST.

Memory BIST runs March C- on the four banks of the slice together, first with
a solid background and then with a checkerboard, in 10,240 core cycles. It
reports done and a fail bit per bank. ``bist_inject`` inverts the expected data
of the chosen banks, so that a run shows a failing bank.

In the 8-port variant the three slices left in service while one runs BIST
sustain at most 3 x 125 / 11.5 = 32.6 Mpps, below the variant's line rate.
BIST on the variant is therefore run at start-up or while the offered load is
below 32.6 Mpps.

No SRAM is selected (``A_MEN`` or ``A_BIST_MEN`` high) in a cycle in which the
slice has no read, write or BIST access for it.

Throughput
----------

A slice walks four keys per engine. On tables built to the rules above a slice
sustains at least the rates below, in core cycles per lookup. The rates hold for
keys spread over many paths of the table. When every key follows one path
(single-subnet traffic), a slice gives at best one lookup per k cycles, where k
is the most reads of that walk in one bank. The IPv6 rates and the variant's
IPv4 rate still hold for such traffic, the 24-port block's IPv4 rate does not,
and four slices carry the line rate in either product.

================================== ============= =============
Product                            IPv4 lookup   IPv6 lookup
================================== ============= =============
24-port block, four engines        3.0           6.0
8-port variant, two engines        5.75          11.5
================================== ============= =============

The four slices of the variant thus sustain 43.5 Mpps of IPv6 lookups, above
its line rate (Products). The top takes at most one header per cycle and
returns at most one result per cycle.

Ring
----

The ring is slotted and has no back-pressure. A frame is three consecutive
beats: a header beat with ``ring_in_sof`` high, then data bits 31:16, then data
bits 15:0. Beats with ``ring_in_valid`` low are empty slots.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 15:14
     - op
     - 0 read, 1 write, 2 and 3 reserved
   * - 13:12
     - status
     - 0 request, 1 done, 2 retry, 3 error
   * - 11:8
     - station
     - 1 for this block
   * - 7:0
     - register
     - Register number

Every beat leaves ``ring_out_*`` exactly two ring cycles after it entered on
``ring_in_*``. A frame for another station, with a reserved op, or with a status
other than request is forwarded unchanged. For a request to station 1 the
block sets the status and, for a read, replaces the two data beats.

* A read is answered from the ring-side register file with status done. A read
  of an unmapped register is answered with error and data 0. A read of a
  write-only register is answered done with data 0.
* A write to ``RING_CTRL`` is performed on the ring side and answered done.
* Any other write is answered error while the core-reset bit or the ring-reset
  bit is set, or when the register is unmapped or read-only. Otherwise it is posted into the
  crossing FIFO (8 entries) and answered done, or answered retry when the FIFO
  is full.
* After a write to ``TADDR``, ``TDATA`` or ``COMMIT`` is answered retry, every
  later write to ``TDATA`` or ``COMMIT`` is answered retry (the retry lock),
  until a write to ``TADDR`` is posted. Software restarts its burst at the
  address it writes. A TADDR answered retry sets the lock because the TDATA
  frames behind it would otherwise be written at the old pointer.
* A write to ``COMMIT`` is answered retry while the commit count is not loaded.

Posted writes take effect in the core in the order in which they were posted.

Software must keep these rules, without which a commit can flip a table that
lacks some of its words:

#. No ``TADDR`` is sent while an earlier ``TDATA`` or ``COMMIT`` frame is
   unanswered.
#. After a retry, the burst restarts with a ``TADDR`` at the word that failed.
   A frame that comes back with no answer counts as retried.
#. After an error answer, software waits for every answer, reads
   ``RING_STATUS``, clears the reset bits that it saw set, and waits until the
   commit count is loaded. After a core reset it writes a full table. After a
   ring reset alone it repeats the whole update from its first write if the
   commit count equals the number of the last drained commit, and polls for
   the commit if the count is one more.
#. Each commit's number is the previous number plus one, and ``RING_STATUS``
   shows it once the commit is answered done. Software has at most one commit
   outstanding, and posts no write for the next update before its commit is
   drained.

While a reset bit is set, a write other than ``RING_CTRL`` is answered error
ahead of any retry. After power-up ``RING_STATUS`` reads with bits 0, 1 and 3
set. At the specified clock rates the core takes a posted write within a few
core cycles unless a commit is waiting, so a ring reset loses at most the last
write answered done.

Registers
---------

Registers hold 32 bits. Bits not named read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - product identifier, by product (Products)
   * - 0x01
     - ``RING_STATUS``
     - read
     - [0] core-reset bit, [1] retry lock, [2] commit count loaded, [3] ring-reset bit, [15:8] commits accepted
   * - 0x02
     - ``RING_CTRL``
     - write, ring side
     - [0] writing 1 clears the core-reset bit, [1] writing 1 clears the ring-reset bit. A bit written as 0 is left as it is.
   * - 0x10
     - ``COMMIT_STATUS``
     - read, snapshot
     - [7:0] commits received by the core, [15:8] drained number, [16] drained number valid, [17] current version, [21:18] table-valid bits (IPv4 v0, IPv4 v1, IPv6 v0, IPv6 v1 from bit 18 up), [22] commit waiting
   * - 0x11
     - ``SLICE_STATUS``
     - read, snapshot
     - 4 bits per slice ``s`` at ``4s``: [0] in service, [1] current version stale, [2] BIST running, [3] empty. [16] BIST done, [17] the last BIST start was rejected, [31:28] slice of the last BIST
   * - 0x12
     - ``BIST_RESULT``
     - read, snapshot
     - fail bit of bank ``b`` of slice ``s`` at ``4s+b``
   * - 0x13
     - ``PERR_LOG``
     - read, snapshot
     - [10:0] word pointer of the first parity error, [12:11] its slice, [13] valid, [31:16] parity errors counted, held at 65,535
   * - 0x14
     - ``LOOKUPS``
     - read, snapshot
     - results taken at the result port since core reset, modulo 2^32
   * - 0x20
     - ``TADDR``
     - write
     - [10:0] word pointer of the next table write
   * - 0x21
     - ``TDATA``
     - write
     - first write after ``TADDR`` or a completed word: bits 63:32, second write: bits 31:0. The second write broadcasts the word and increments the pointer
   * - 0x22
     - ``ROOT_BASE0``
     - write
     - [4:0] IPv4 root base, [12:8] IPv6 root base, of version 0
   * - 0x23
     - ``ROOT_BASE1``
     - write
     - the same for version 1
   * - 0x24
     - ``COMMIT``
     - write
     - [0] IPv4 table valid, [1] IPv6 table valid in the new version, [2] full reload
   * - 0x25
     - ``SLICE_CTRL``
     - write
     - [3:0] slice in service, reset value 0xF
   * - 0x26
     - ``BIST_CTRL``
     - write
     - [1:0] slice, [4] start, [11:8] banks whose expected data is inverted
   * - 0x27
     - ``CONFIG``
     - write
     - [4:0] occupancy threshold, reset value by product (Products)
   * - 0x28
     - ``PERR_CLEAR``
     - write
     - any write clears the parity log and its count

Snapshot registers are copied from the core in one core cycle, and a new copy
is taken as soon as the ring side has taken the last one, at least once every
1 us.

Resets
------

Both resets assert asynchronously and are released through synchronizers.
Each must be held low for at least 200 ns (five ring cycles, 25 core cycles).
Both may be asserted together in any order.

``rst_n`` alone clears the whole core domain: the header and result paths, every
slice's queues and walks, the version (0), the table-valid bits (all 0), root
bases (0), commit numbers, walk counts, ``SLICE_CTRL`` (0xF), BIST state and
the parity log. SRAM contents are kept. Headers accepted before the reset are
lost and produce no result. The crossing FIFO is emptied. The ring side keeps
forwarding frames, sets the core-reset bit, and unloads the commit count.

``ring_rst_n`` alone clears the ring station, the ring-side register file and
the crossing FIFO, unloads the commit count, and sets the retry lock and the
ring-reset bit. Writes that were answered done but had not left the FIFO are
lost, and the ring-reset bit makes every later write other than ``RING_CTRL``
fail until software has seen the reset and cleared the bit. It leaves
the core-reset bit as it is, and the bit is set whenever ``rst_n`` is low, also
during a ring reset. Beats that enter while ``ring_rst_n`` is low or at the
first two ring clock edges after it rises (none in test mode) are dropped, and
the rest of a frame whose header was dropped is forwarded as it comes. The core
domain keeps working, including lookups, and keeps its version, tables and
commit numbers.

After either reset the ring side loads the commit count from the core's count
of received commits in the first snapshot. Until then ``RING_STATUS`` bit 2 and
``COMMIT_STATUS`` bit 16 read 0 and commits are answered retry.

While ``rst_n`` is low, and for 8 core cycles after its synchronized release,
``hdr_ready`` and ``res_valid`` are 0. While ``ring_rst_n`` is low
``ring_out_valid`` is 0. A header offered in the first cycle that
``hdr_ready`` is high is taken.

Test modes
----------

With ``test_mode`` high the ring domain is clocked by ``clk`` and the reset
synchronizers pass the reset pins straight through. With ``scan_en`` also high
every clock gate is open and the twelve chains shift one bit per ``clk`` cycle
from ``scan_in`` to ``scan_out``. With ``scan_en`` low (capture) every clock gate
follows its enable, so a flop behind a closed gate keeps its value. ``rst_n``
and ``ring_rst_n`` are held high while ``scan_en`` is high.

Outline and RTL freeze
----------------------

The RTL was frozen with the interface described here. The outline derived at
RTL freeze is binding for integration. The variant keeps the same die, and its
slice outline was fixed by the flow's settings at commit 9eb7ea5.

============== ==================================================
Item           Value
============== ==================================================
Die            3129.12 um wide, 2233.98 um high (1.401:1), ``die_area_um2`` 6,990,391, both products
Slice          ``lpm_slice``, 1365.6 um wide, 982.8 um high, four copies
Variant slice  ``lpm_slice8``, 1113.6 um wide, 982.8 um high, four copies
Pins           headers on the west edge, results on the east edge at the spine, ring and test pins on the south edge
============== ==================================================

Slice ports
-----------

``lpm_slice`` (``lpm_slice8`` in the variant) is hardened and placed four
times. Both slice modules have the ports below, all on the spine-facing edge.
The clock is the slice's gated clock, and every input comes from a register of
the spine pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Gated slice clock, synchronized core reset (asynchronous assertion)
   * - ``key_valid``
     - 1
     - in
     - A key enters the input queue. Sent only against a credit
   * - ``key_data``
     - 64
     - in
     - Key
   * - ``key_kind``
     - 2
     - in
     - Key kind. Bit 0 selects the trie (0 IPv4, 1 IPv6)
   * - ``key_tag``, ``key_port``, ``key_version``
     - 16, 5, 1
     - in
     - Carried to the result. The version selects root base and table-valid bit
   * - ``key_credit``
     - 1
     - out
     - One-cycle pulse for each input queue entry freed. The sender holds 8 credits after reset
   * - ``res_valid``
     - 1
     - out
     - One-cycle pulse for each result. Sent only against a credit
   * - ``res_tag``, ``res_result``, ``res_hit``, ``res_perr``, ``res_kind``, ``res_version``, ``res_length``, ``res_port``, ``res_nodes``
     - 16, 16, 1, 1, 2, 1, 7, 5, 4
     - out
     - Result fields, as in ``res_data``
   * - ``res_credit``
     - 1
     - in
     - One-cycle pulse for each collector entry freed. The slice holds 4 credits after reset
   * - ``upd_valid``
     - 1
     - in
     - One-cycle pulse: write ``upd_data`` to word ``upd_ptr``
   * - ``upd_ptr``, ``upd_data``
     - 11, 64
     - in
     - Word pointer and data
   * - ``upd_root``
     - 20
     - in
     - Root bases, 5 bits each: IPv4 v0 [4:0], IPv4 v1 [9:5], IPv6 v0 [14:10], IPv6 v1 [19:15]
   * - ``upd_table_valid``
     - 4
     - in
     - Table-valid bits: IPv4 v0, IPv4 v1, IPv6 v0, IPv6 v1 from bit 0 up
   * - ``stat_busy``
     - 1
     - out
     - The slice holds a key, walk, result, write, BIST run or output pulse
   * - ``stat_perr``
     - 1
     - out
     - One-cycle pulse on a parity error
   * - ``stat_perr_ptr``
     - 11
     - out
     - Word pointer of that error, valid with ``stat_perr``
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse: run memory BIST
   * - ``bist_inject``
     - 4
     - in
     - Banks whose expected data is inverted during BIST
   * - ``bist_done``
     - 1
     - out
     - Set when BIST ends, cleared by ``bist_start`` and by reset
   * - ``bist_fail``
     - 4
     - out
     - Fail bit per bank of the last run, cleared by ``bist_start``
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - Test controls
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - Two scan chains

Table writes take priority over reads in the bank they address and are
performed within 4 cycles of ``upd_valid``. Writes that arrive while BIST runs
are discarded. ``upd_root`` and ``upd_table_valid`` are registered in the slice
and take effect 2 cycles after they change. A key whose table-valid bit is
clear when it is loaded into a walk slot returns a miss without a bank read.

The clock of a slice may be stopped only while ``stat_busy`` is low and none of
its inputs changes. The top holds the gate open from the cycle before any key,
write, credit, BIST start or configuration change is presented, and until 8
cycles have passed with no such event and with ``stat_busy`` low at the end of
the spine lane. The lane runs on the same gated clock, and ``stat_busy``
reaches its end within four edges of that clock after an event is presented.
