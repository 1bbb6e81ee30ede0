Matelica-MRE interface
======================

This note gives what is seen at the ports and registers of ``mre_top`` and of its two partitions. It is the reference for the testbench, the reference model and the integration team. Widths are in bits, times are core or fabric clock cycles, and every address is a byte address.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.19 GHz (840 ps)
   * - ``fab_clk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``fab_rst_n``
     - in
     - 1
     - fabric reset, asynchronous, active low
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the engine takes the descriptor at this edge
   * - ``desc_data``
     - in
     - 96
     - descriptor (see below)
   * - ``copy<N>_valid``
     - out
     - 1
     - a copy is offered on bus N (N = 0 to 3)
   * - ``copy<N>_ready``
     - in
     - 1
     - the traffic manager takes the copy at this edge
   * - ``copy<N>_port``
     - out
     - 4
     - egress port within the slice; the switch port is 16N + ``copy<N>_port``
   * - ``copy<N>_header``
     - out
     - 176
     - backbone header, first byte in [175:168]
   * - ``copy<N>_tagged``
     - out
     - 1
     - the header carries a B-TAG (22 bytes); low for 18 bytes
   * - ``copy<N>_handle``
     - out
     - 48
     - packet handle of the descriptor
   * - ``copy<N>_last``
     - out
     - 1
     - last copy of this descriptor on this bus
   * - ``copy<N>_error``
     - out
     - 1
     - the rewrite entry had bad parity; the traffic manager drops this copy
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select (``fab_clk``)
   * - ``ahb_haddr``
     - in
     - 32
     - address; bits [31:18] are not decoded
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - accepted and ignored; every beat is served as a single transfer
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - the previous data phase on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR when high
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 25
     - chain inputs
   * - ``scan_out``
     - out
     - 25
     - chain outputs

Every port except the clocks and resets belongs to one clock. ``desc_*``, ``copy*`` and the scan ports belong to ``core_clk``, ``ahb_*`` to ``fab_clk``. Scan chains are assigned to ``scan_in`` and ``scan_out`` bits as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
   * - [3:0]
     - ``u_slice0``
     - ``core_clk``
   * - [7:4]
     - ``u_slice1``
     - ``core_clk``
   * - [11:8]
     - ``u_lookup``
     - ``core_clk``
   * - [15:12]
     - ``u_slice2``
     - ``core_clk``
   * - [19:16]
     - ``u_slice3``
     - ``core_clk``
   * - [23:20]
     - top logic
     - ``core_clk``
   * - [24]
     - top logic (hub, AHB side)
     - ``fab_clk``

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - I-SID
   * - [43:24]
     - SPsourceID nickname
   * - [47:44]
     - ECT ID
   * - [95:48]
     - packet handle, passed unchanged to every copy

Bits [47:0] form the 48-bit lookup key. A descriptor is taken at a rising edge of ``core_clk`` at which ``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` does not depend on ``desc_valid``, and ``desc_valid`` may fall without a take.

Copy bus
--------

A copy is taken at a rising edge at which ``copy<N>_valid`` and ``copy<N>_ready`` are both high. While a copy is offered and not taken, every ``copy<N>_*`` output holds. ``copy<N>_valid`` does not depend on ``copy<N>_ready``.

For each descriptor that hits, bus N carries one copy for each set bit of the group's bitmap in slice N, in ascending port order, and raises ``copy<N>_last`` on the last of them. A slice whose bitmap is empty, or has bad parity, carries nothing for that descriptor. Copies on one bus keep the order in which their descriptors were taken. The four buses are independent, so a stalled bus does not stop the others until its slice's job queue is full.

The header is the backbone header in transmit order.

.. list-table::
   :header-rows: 1

   * - bits (tagged)
     - bits (untagged)
     - field
     - value
   * - [175:128]
     - [175:128]
     - B-DA
     - {nickname[19:16], 4'h3, nickname[15:0], I-SID}
   * - [127:80]
     - [127:80]
     - B-SA
     - the slice's B-SA register
   * - [79:64]
     - none
     - B-TAG TPID
     - 16'h88A8
   * - [63:48]
     - none
     - B-TAG TCI
     - {PCP, DEI, B-VID} of the rewrite entry
   * - [47:32]
     - [79:64]
     - I-TAG TPID
     - 16'h88E7
   * - [31:24]
     - [63:56]
     - I-TAG flags
     - {PCP, DEI, 4'b0000} (UCA and reserved bits zero)
   * - [23:0]
     - [55:32]
     - I-SID
     - from the descriptor
   * - none
     - [31:0]
     - unused
     - zero

The rewrite entry is read at {port, ECT ID} of the slice. With bad parity the copy is still sent, built from the word as stored, with ``copy<N>_error`` high.

Latency and throughput
----------------------

With every ``copy<N>_ready`` high and no other traffic, the first copy of a descriptor is offered 12 ``core_clk`` cycles after the edge at which the descriptor is taken (limit 15). A group with all 16 ports of every slice set sustains one descriptor every 16 cycles, and a group with at most one port in each slice sustains one a cycle.

AHB-Lite slave
--------------

One transfer is served at a time. Every transfer inserts wait states until its result is known, and ends with OKAY, or with the two-cycle ERROR response of AHB-Lite. Outside a reset and the table clear, every transfer ends within 64 ``fab_clk`` cycles of its address phase, whatever the traffic on the descriptor and copy buses.

The fabric side alone serves the hub registers (``ID``, ``CONTROL``, ``HUB_STATUS``) and the write of a hash entry's low word. Such a transfer, when it ends with OKAY, has one wait state, or two right after a fabric reset (see Resets). Every other transfer crosses to the core side, and its length depends on the phase of the two clocks.

``ahb_hrdata`` carries the result at the end of a read. A write that crosses to the core side and ends with OKAY ends with ``ahb_hrdata`` at zero, because every table and register write returns a zero response word.

A transfer ends with ERROR when:

- the address is outside the map below, ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not zero;
- it needs the core side around a core reset, as the Resets table below gives.

Writes to read-only registers and to read-only bits end with OKAY and change nothing. Bits that the map does not name read as zero.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - address
     - name
     - content
   * - 0x00000
     - ``ID``
     - read only, 0x4D524531
   * - 0x00004
     - ``CONTROL``
     - [0] ``parity_invert``: table writes store inverted parity (error injection); reset 0 by the fabric reset
   * - 0x00008
     - ``HUB_STATUS``
     - read only, [0] ``core_up``: the core side is out of reset and serves transfers (see Resets)
   * - 0x01000
     - ``LOOKUP_STATUS``
     - [0] ``clearing`` (read only), [1] ``hash_parity_error`` (sticky, write 1 to clear; a new error in the same cycle wins), [2] ``drain_done`` (read only)
   * - 0x01004
     - ``DRAIN``
     - write any value to start a drain; reads [0] ``drain_done``
   * - 0x01010
     - ``DESCRIPTORS``
     - descriptors taken, read only
   * - 0x01014
     - ``HITS``
     - descriptors that produced a job, read only
   * - 0x01018
     - ``MISSES``
     - descriptors with no matching entry, read only
   * - 0x0101C
     - ``PARITY_ERRORS``
     - descriptors dropped for bad parity, read only
   * - 0x10000 to 0x13FFC
     - hash table
     - way = addr[13:11], bucket = addr[10:3], addr[2] selects the high word
   * - 0x20000 + 0x1000 * N + 0x000 to 0x7FC
     - bitmap, slice N
     - word W = addr[10:2]: [15:0] group 2W, [31:16] group 2W+1
   * - 0x20000 + 0x1000 * N + 0x800 to 0xBFC
     - rewrite table, slice N
     - entry = addr[9:2] = {port[3:0], ECT ID}
   * - 0x20000 + 0x1000 * N + 0xC00
     - ``BSA_LOW``, slice N
     - B-SA[31:0]
   * - 0x20000 + 0x1000 * N + 0xC04
     - ``BSA_HIGH``, slice N
     - [15:0] B-SA[47:32]
   * - 0x20000 + 0x1000 * N + 0xC10
     - ``COPIES``, slice N
     - copies sent by the slice, those with ``copy_error`` included, read only
   * - 0x20000 + 0x1000 * N + 0xC14
     - ``BITMAP_PARITY_ERRORS``, slice N
     - jobs whose bitmap had bad parity, read only
   * - 0x20000 + 0x1000 * N + 0xC18
     - ``REWRITE_PARITY_ERRORS``, slice N
     - copies sent with ``copy_error``, read only

Counters are 32 bits wide, wrap, and are cleared by a core reset only. Every other register of the core side is also cleared by a core reset, so B-SA and ``drain_done`` are zero after it.

Table words
-----------

A hash entry is 64 bits. The low word is written to a staging register on the fabric side of the hub, which needs no core access and is cleared by the fabric reset, and a write of the high word commits {high word, staged low word} to the bank. Reads return the addressed half as stored, parity included.

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - field
   * - [47:0]
     - key: {ECT ID, nickname, I-SID}, as in descriptor bits [47:0]
   * - [57:48]
     - group index
   * - [58]
     - valid
   * - [59]
     - parity, written by the hardware: the XOR of bits [58:0], inverted while ``parity_invert`` is set
   * - [63:60]
     - zero, whatever is written

A bitmap word holds two groups. Each half is stored with its own parity bit, the XOR of its 16 bits, inverted while ``parity_invert`` is set. A read returns both bitmaps and not the parity bits. A group's bitmap bit P selects port P of the slice.

.. list-table::
   :header-rows: 1

   * - bits of a rewrite entry
     - field
   * - [11:0]
     - B-VID
   * - [14:12]
     - PCP
   * - [15]
     - DEI
   * - [16]
     - tagged
   * - [30:17]
     - zero, whatever is written
   * - [31]
     - parity, written by the hardware: the XOR of bits [30:0], inverted while ``parity_invert`` is set

A read of a rewrite entry returns the word as stored, parity bit included.

Lookup
------

Each way W (0 to 7) has its own bucket address: the key, read as a polynomial over GF(2) with key bit i the coefficient of x^i, modulo the way's polynomial. The polynomials are 0x11D, 0x12B, 0x15F, 0x163, 0x165, 0x169, 0x171 and 0x187 for ways 0 to 7, with bit 8 the coefficient of x^8. A descriptor reads the eight buckets that its key selects. If any of the eight words has bad parity, the descriptor produces no job, counts in ``PARITY_ERRORS`` and sets ``hash_parity_error``. Otherwise it hits in the lowest way whose word is valid with an equal key, and produces a job with that word's group index, or it misses and counts in ``MISSES``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - outcome at the ports
   * - ``core_rst_n`` falls
     - ``desc_ready`` and every ``copy<N>_valid`` fall after the third rising edge of ``core_clk`` that follows the fall, so no transfer takes place at the fourth edge or later. Descriptors taken up to then and copies not yet taken are lost. A pulse that sets both synchronisers of ``core_rst_n`` has the full effect (see the integration notes for its shortest width).
   * - ``core_rst_n`` rises
     - Every table word is cleared to zero with good parity, whatever ``parity_invert`` holds, in the 256 cycles after the core side leaves reset, with ``clearing`` set. Counters, B-SA and status are zero. With the first rising edge of ``core_clk`` after the rise counted as edge 1, the core side leaves reset at edge 7 (two synchroniser stages and five pipeline registers), the clear takes edges 8 to 263, and ``desc_ready`` is first high at edge 264, the first edge at which a descriptor can be taken. An access to the hash table or a lookup register that is waiting when the clear ends holds ``desc_ready`` low while it is served.
   * - core reset and AHB
     - A transfer that needs the core side ends with ERROR when its address phase is at the first ``fab_clk`` edge after ``core_rst_n`` falls or later, until the core side is up again. A transfer in progress when ``core_rst_n`` falls may still end with OKAY at the first, second or third ``fab_clk`` edge after the fall, with the result of an access that the core side completed as the reset began, and a word that it wrote is cleared with the tables. If it has not ended by the third edge, it ends with ERROR. ``HUB_STATUS.core_up`` reads 0 in a read whose address phase is at the first ``fab_clk`` edge after the fall or later. The core side sets ``core_up`` at edge 24, 16 cycles after edge 8, the first edge after it leaves reset. A ``HUB_STATUS`` read reads it as 1, and a transfer that needs the core side is no longer refused, when the address phase is at the second ``fab_clk`` edge after edge 24 or later. If ``fab_clk`` was stopped during the reset, the fabric side sees the reset only when the clock runs again, and ``core_up`` reads 0 and such transfers are refused for address phases at the first five ``fab_clk`` edges after the restart, whatever the count from edge 24 gives. Transfers to the hub registers are served throughout. A transfer in the clear waits for it.
   * - ``fab_rst_n`` low
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The core side, its tables and its traffic are untouched. ``CONTROL`` and the hash staging register are cleared.
   * - ``fab_rst_n`` rises
     - A transfer whose address phase falls in the cycles after the release, while the synchronised fabric reset is still asserted, is captured and served once the reset ends, with ``ahb_hreadyout`` low meanwhile. The synchroniser releases the fabric side at the second rising edge of ``fab_clk`` after the rise. A transfer served by the fabric side alone whose address phase is sampled at the first edge therefore has exactly two wait states, and one sampled at the second edge or later has one. A write cut by a fabric reset may or may not have been applied. No result of it is returned to a later transfer.

The edge counts above take each reset to fall and rise at least the setup and recovery time of its synchronisers before the first edge counted, and ``core_up`` to rise at least the setup time of a register before the first ``fab_clk`` edge after edge 24. A change closer to an edge can make the count one edge longer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two transfers to one table entry
     - served in bus order; the second sees the first's result
   * - hash entry write and descriptors
     - a descriptor taken after the write's data phase ends sees the new entry, one taken before its address phase the old one, one in between either
   * - bitmap or rewrite write and descriptors
     - a descriptor taken after the write's data phase ends sees the new word; a descriptor whose job is queued in the engine may see either. After a drain that was started after the write and has completed, no job remains that has still to read the old word; copies already built from it may still be offered
   * - B-SA write and copies
     - a copy of a descriptor taken after the data phase of a write to ``BSA_LOW`` or ``BSA_HIGH`` ends carries the written half; a copy of an earlier descriptor may carry the old B-SA, the new one or a mix of the two halves
   * - bitmap read or rewrite read and traffic
     - returns the stored word; the traffic is not stalled for longer than one cycle per access
   * - counter read and traffic
     - returns the count at some cycle within the transfer
   * - drain and descriptors
     - ``drain_done`` is set once every job of a descriptor taken before the ``DRAIN`` write's address phase has read all its bitmap and rewrite words in every slice. A second ``DRAIN`` write while a drain is running clears ``drain_done`` again, and it is set once the later marker has been reported
   * - table access and table clear
     - the access waits until the clear has ended
   * - ``DRAIN`` write and a full job buffer
     - the write ends at once; the marker waits in the lookup for room
   * - ``parity_invert`` and a write in progress
     - the write takes the value at its own address phase, set by every ``CONTROL`` write whose data phase has ended by then

Software must invalidate a group's hash entry, start a drain and wait for ``drain_done`` before it gives the group index to another group.

Partition ports
---------------

Every partition port is registered next to its pin. ``core_reset`` is synchronous and active high, and the partition registers it once before use. Scan outputs are driven by the chains that the flow stitches.

``mre_lookup``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 96
     - descriptors
   * - ``job_valid``
     - out
     - 4
     - one bit per slice; a job sets all four, a slice access only its own
   * - ``job_kind``
     - out
     - 1
     - 0 job, 1 slice access
   * - ``job_data``
     - out
     - 107
     - job or access fields
   * - ``job_credit``
     - in
     - 4
     - one pulse per credit returned by each slice
   * - ``drain_done``
     - in
     - 4
     - one pulse per drain marker that has reached the walk of each slice
   * - ``tbl_req_valid``
     - in
     - 1
     - one-cycle request from the hub; at most one is outstanding in the engine
   * - ``tbl_req_write``
     - in
     - 1
     - write
   * - ``tbl_req_target``
     - in
     - 3
     - 0 hash table, 1 lookup registers, 4 + N slice N
   * - ``tbl_req_addr``
     - in
     - 12
     - hash: {way, bucket, high word}; registers: address[11:2]; slice: offset[11:2] within the slice's 4 KiB
   * - ``tbl_req_wdata``
     - in
     - 64
     - write data; a hash write carries the whole entry
   * - ``tbl_req_parity_invert``
     - in
     - 1
     - store inverted parity
   * - ``tbl_rsp_valid``, ``tbl_rsp_data``
     - out
     - 1, 32
     - one-cycle response to a hash or register request

``mre_slice``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``job_valid``, ``job_kind``, ``job_data``
     - in
     - 1, 1, 107
     - jobs and accesses from the station
   * - ``job_credit``
     - out
     - 1
     - pulse when a job leaves the job input stage for the bitmap read
   * - ``drain_done``
     - out
     - 1
     - pulse when a drain marker reaches the walk
   * - ``tbl_rsp_valid``, ``tbl_rsp_data``
     - out
     - 1, 32
     - one-cycle response to every slice access, read data or zero
   * - ``copy_valid``, ``copy_port``, ``copy_fields``, ``copy_tagged``, ``copy_handle``, ``copy_last``, ``copy_error``
     - out
     - 1, 4, 108, 1, 48, 1, 1
     - copy bus towards the retiming buffer, with the header fields that vary (see below)
   * - ``copy_ready``
     - in
     - 1
     - room in the retiming buffer (see below)

Between a slice and its retiming buffer, ``copy_ready`` is not a handshake. The slice registers it and starts no copy in a cycle after it has sampled it low. A copy offered with ``copy_valid`` is always taken. After the first edge at which the slice samples ``copy_ready`` low, at most two more copies leave the slice, in the two following cycles. The buffer therefore drops ``copy_ready`` while it still has room for every copy in flight.

The slice sends only the header fields that vary, 108 of the 176 bits, so that no slice register or pin carries a bit that the buffer would drop. The buffer adds the fixed B-DA nibble and the TPIDs, repeats PCP, DEI and I-SID in the I-TAG, and lays out the header at ``copy<N>_header`` as ``copy_tagged`` selects (see Copy bus). An untagged copy still carries its B-VID in ``copy_fields``, and the buffer ignores it.

.. list-table::
   :header-rows: 1

   * - bits of ``copy_fields``
     - field
     - goes to, in ``copy<N>_header``
   * - [107:104]
     - nickname[19:16]
     - B-DA
   * - [103:88]
     - nickname[15:0]
     - B-DA
   * - [87:64]
     - I-SID
     - B-DA and I-TAG
   * - [63:16]
     - B-SA, from the slice's register
     - B-SA
   * - [15:13]
     - PCP of the rewrite entry
     - B-TAG TCI and I-TAG flags
   * - [12]
     - DEI of the rewrite entry
     - B-TAG TCI and I-TAG flags
   * - [11:0]
     - B-VID of the rewrite entry
     - B-TAG TCI, tagged copies only

Job bus fields for a job (``job_kind`` 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - group index
   * - [13:10]
     - ECT ID
   * - [37:14]
     - I-SID
   * - [57:38]
     - nickname
   * - [105:58]
     - packet handle
   * - [106]
     - drain marker: no bitmap read and no copy

Job bus fields for a slice access (``job_kind`` 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - write
   * - [10:1]
     - offset[11:2] within the slice
   * - [42:11]
     - write data
   * - [43]
     - store inverted parity
   * - [106:44]
     - zero

The lookup issues a job only while every slice has a credit, and every job, drain markers included, takes one credit in every slice. Slice accesses take no credit and pass neither the job buffer nor a slice queue.
