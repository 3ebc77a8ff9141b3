Clatskanie-TSB interface
========================

This is what you see at the ports and registers of ``tsb_top`` and of the
hardened partition ``tsb_bank``. Directions are those of the engine. Every
transfer is sampled on the rising edge of its clock. A pulse means one cycle
high for one event. Valid signals without a ready are taken in every cycle in
which they are high, outside reset.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 0.9375 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: reset synchronizers pass their input through
   * - ``scan_in``
     - in
     - 37
     - chain inputs: bits 4b to 4b+3 for bank b, 32 to 35 top core domain,
       36 ring domain
   * - ``scan_out``
     - out
     - 37
     - chain outputs, numbered as ``scan_in``

Matrix unit, west edge
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mx_row_valid``
     - in
     - 1
     - a row; the matrix unit must hold a credit for it
   * - ``mx_row_tag``
     - in
     - 5
     - tile tag
   * - ``mx_row_index``
     - in
     - 4
     - row index within the tile
   * - ``mx_row_data``
     - in
     - 512
     - row words, word ``w`` in bits [32w+31:32w]
   * - ``mx_credit``
     - out
     - 1
     - pulse: one row credit returned
   * - ``mx_ready``
     - in
     - 1
     - high while the matrix unit is out of reset

LSU, south edge
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lsu_ready``
     - out
     - 1
     - high while the core domain is out of reset
   * - ``lsu_desc_valid``
     - in
     - 1
     - a tile store descriptor
   * - ``lsu_desc_tag``
     - in
     - 5
     - tile tag
   * - ``lsu_desc_base``
     - in
     - 48
     - base VA, a multiple of 4
   * - ``lsu_desc_stride``
     - in
     - 32
     - row pitch in bytes, signed, a multiple of 4
   * - ``lsu_desc_rows``
     - in
     - 4
     - rows minus one
   * - ``lsu_desc_words``
     - in
     - 4
     - row width in words minus one
   * - ``lsu_commit_valid``
     - in
     - 1
     - commit of a done tile
   * - ``lsu_commit_tag``
     - in
     - 5
     - tile tag
   * - ``lsu_flush_valid``
     - in
     - 1
     - flush of a tile and every younger uncommitted tile
   * - ``lsu_flush_tag``
     - in
     - 5
     - oldest flushed tile
   * - ``lsu_flush_ack``
     - out
     - 1
     - pulse: nothing of the flushed tiles remains
   * - ``lsu_done_valid``
     - out
     - 1
     - pulse: a tile is done
   * - ``lsu_done_tag``
     - out
     - 5
     - tile tag
   * - ``lsu_done_fault``
     - out
     - 1
     - some line of the tile has a translation fault
   * - ``lsu_drained_valid``
     - out
     - 1
     - pulse: every line of a committed tile is acknowledged by the L2
   * - ``lsu_drained_tag``
     - out
     - 5
     - tile tag
   * - ``lsu_query_valid``
     - in
     - 1
     - a forwarding query
   * - ``lsu_query_ready``
     - out
     - 1
     - the engine takes a query in this cycle
   * - ``lsu_query_line``
     - in
     - 42
     - PA[47:6] of the load's line
   * - ``lsu_query_older``
     - in
     - 1
     - ``lsu_query_tag`` names an older tile store
   * - ``lsu_query_tag``
     - in
     - 5
     - youngest tile store older than the load
   * - ``lsu_fwd_valid``
     - out
     - 1
     - a query response
   * - ``lsu_fwd_status``
     - out
     - 2
     - 0 miss, 1 hit, 2 retry
   * - ``lsu_fwd_data``
     - out
     - 512
     - line data of a hit
   * - ``lsu_fwd_mask``
     - out
     - 16
     - word enables of a hit
   * - ``lsu_fwd_multi``
     - out
     - 1
     - an older matching entry also exists
   * - ``lsu_fwd_poison``
     - out
     - 1
     - the line read failed its parity check

DTLB, south edge
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tlb_req_valid``
     - out
     - 1
     - a translate-and-check request
   * - ``tlb_req_ready``
     - in
     - 1
     - the DTLB takes the request in this cycle. Until then
       ``tlb_req_valid``, ``tlb_req_slot`` and ``tlb_req_vpn`` stay
       unchanged, across flushes and ``tlb_inval``.
   * - ``tlb_req_slot``
     - out
     - 3
     - page slot, returned with the response
   * - ``tlb_req_vpn``
     - out
     - 36
     - VA[47:12]
   * - ``tlb_resp_valid``
     - in
     - 1
     - a response, in any order among outstanding slots
   * - ``tlb_resp_slot``
     - in
     - 3
     - page slot
   * - ``tlb_resp_ppn``
     - in
     - 36
     - PA[47:12]
   * - ``tlb_resp_fault``
     - in
     - 1
     - translation or permission fault
   * - ``tlb_inval``
     - in
     - 1
     - pulse: translations held by the engine are no longer valid

L2, east edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2_ready``
     - out
     - 1
     - high while the core domain is out of reset
   * - ``l2_wr_valid``
     - out
     - 1
     - a line write
   * - ``l2_wr_line``
     - out
     - 42
     - PA[47:6]
   * - ``l2_wr_data``
     - out
     - 512
     - line data
   * - ``l2_wr_mask``
     - out
     - 16
     - word enables
   * - ``l2_wr_full``
     - out
     - 1
     - all 16 word enables are set
   * - ``l2_wr_poison``
     - out
     - 1
     - the line failed its parity check
   * - ``l2_credit``
     - in
     - 1
     - pulse: one write credit granted. The engine holds at most 63 unused
       credits, so the L2 never has more than 63 granted and unused.
   * - ``l2_ack``
     - in
     - 1
     - pulse: the oldest unacknowledged write is ordered and visible
   * - ``l2_snoop_valid``
     - in
     - 1
     - a snoop
   * - ``l2_snoop_line``
     - in
     - 42
     - PA[47:6]
   * - ``l2_snoop_resp_valid``
     - out
     - 1
     - snoop response, 4 cycles after the snoop
   * - ``l2_snoop_resp_hit``
     - out
     - 1
     - the line is buffered

Register ring, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~

All on ``ring_clk``. The output fields have the same meaning as the inputs. A
response carries this node's number, the write bit and register number of its
request, and for a read the register's value. The data of a write's response
is undefined.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_valid``
     - in
     - 1
     - a packet
   * - ``ring_in_write``
     - in
     - 1
     - write request
   * - ``ring_in_resp``
     - in
     - 1
     - the packet is a response
   * - ``ring_in_error``
     - in
     - 1
     - the response is an error
   * - ``ring_in_id``
     - in
     - 6
     - node number addressed
   * - ``ring_in_addr``
     - in
     - 4
     - register number
   * - ``ring_in_data``
     - in
     - 32
     - write data, or read data in a response
   * - ``ring_in_node``
     - in
     - 6
     - this engine's node number, a strap
   * - ``ring_out_valid`` to ``ring_out_data``
     - out
     - 46
     - the packet passed on, or the response

Registers
---------

The core domain holds the registers. Configuration and counters take their
reset values on ``rst_n`` and are unchanged by ``ring_rst_n``. Counters
saturate at their maximum, and a write of any value clears a counter. A write
to ``ID`` or ``STATUS`` changes nothing and gets a normal response. An access
of a register number not listed, a write included, gets an error response.
Bits outside the listed fields read as zero.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - RO
     - 0x54534201
     - identification
   * - 1
     - ``CTRL``
     - RW
     - 0x3
     - [0] parity_check, [1] drain_enable, [2] parity_inject (written lines
       get inverted parity)
   * - 2
     - ``STATUS``
     - RO
     - 0
     - [9:0] buffered lines, [16] flush in progress, [20:17] live tiles - 1
       (0 when none), [21] any tile live
   * - 3
     - ``ERR_PARITY``
     - RW
     - 0
     - [15:0] lines that failed the parity check on a drain or a forwarding
       hit (a miss reads no line)
   * - 4
     - ``ERR_FAULT``
     - RW
     - 0
     - [15:0] translation responses with a fault
   * - 5
     - ``ERR_PROTOCOL``
     - RW
     - 0
     - [15:0] descriptors, rows and commits ignored by the rules
   * - 6
     - ``FLUSHES``
     - RW
     - 0
     - [15:0] flushes taken
   * - 7
     - ``RETRIES``
     - RW
     - 0
     - [15:0] queries answered retry

Bank partition ports
--------------------

``tsb_bank`` is driven only by the top. Every input is registered at the
partition boundary, and every output leaves a register. The top guarantees
that at most one SRAM access (write, drain or forwarding read) reaches the
macros on any edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's synchronizer
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``wr_valid``
     - in
     - 1
     - row part write
   * - ``wr_alloc``
     - in
     - 1
     - 1: new entry at the tail; 0: merge into the youngest entry
   * - ``wr_mask``
     - in
     - 16
     - words written
   * - ``wr_data``
     - in
     - 512
     - line-aligned words
   * - ``wr_tile``, ``wr_slot``
     - in
     - 5, 3
     - tile tag and page slot of a new entry
   * - ``wr_translated``, ``wr_fault``, ``wr_ppn``
     - in
     - 1, 1, 36
     - translation known at allocation
   * - ``wr_offset``
     - in
     - 3
     - PA[11:9] of a new entry
   * - ``drain_valid``
     - in
     - 1
     - read the entry at the drain pointer and mark it drained
   * - ``free_valid``
     - in
     - 1
     - free the oldest entry (L2 acknowledgement)
   * - ``fwd_valid``, ``fwd_tag``, ``fwd_older``, ``fwd_tile``
     - in
     - 1, 39, 1, 5
     - forwarding query
   * - ``snoop_valid``, ``snoop_tag``
     - in
     - 1, 39
     - snoop
   * - ``xlate_valid``, ``xlate_slot``, ``xlate_ppn``, ``xlate_fault``
     - in
     - 1, 3, 36, 1
     - translation broadcast
   * - ``commit_valid``, ``commit_tile``
     - in
     - 1, 5
     - commit broadcast
   * - ``flush_valid``, ``flush_tile``
     - in
     - 1, 5
     - flush broadcast
   * - ``cfg_parity_check``, ``cfg_parity_inject``
     - in
     - 1, 1
     - from ``CTRL``
   * - ``rd_valid``
     - out
     - 1
     - the read register holds a drain or forwarding result
   * - ``rd_data``, ``rd_mask``, ``rd_tag``
     - out
     - 512, 16, 39
     - line, word enables and CAM tag of the entry read
   * - ``rd_hit``, ``rd_multi``
     - out
     - 1, 1
     - forwarding result
   * - ``rd_poison``
     - out
     - 1
     - parity check failed
   * - ``snoop_hit``
     - out
     - 1
     - snoop result
   * - ``flush_done``, ``flush_count``
     - out
     - 1, 7
     - flush finished, entries removed
   * - ``parity_error``
     - out
     - 1
     - pulse per failed read

Timing inside the bank, counted from the edge B that loads the input
register: a write reaches the macros at B+1, where its entry flops and merge
register update too; a drain reads the macros at B+1 and loads the read
register at B+2; a forwarding query loads the SRAM address register at B+1,
reads the macros at B+2 and loads the read register at B+3; a snoop loads
``snoop_hit`` at B+1; a translation, commit or free updates the entries at B+1;
a flush removes its entries at B+1 and reports at B+2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a merge and a drain or forwarding read of the same entry
     - cannot meet: drains read committed entries and forwarding reads done
       tiles, and neither takes merges
   * - a forwarding compare in the cycle an entry is allocated, translated,
       committed, flushed or freed
     - the compare sees the entry as it was before that edge's update
   * - a snoop in those cycles
     - as for a forwarding compare
   * - a flush against a commit of a surviving tile in the same cycle
     - both take effect
   * - a flush against a drain
     - drains continue; a flush never reaches a committed line
   * - a flush against an outstanding translation
     - the slot is cancelled only if its requesting tile is flushed
   * - two rows to one line
     - the second merges if it is of the same tile and the line is still its
       bank's youngest; else it allocates
   * - a query that loses its read slot
     - waits at the head of the queue, and is checked and compared again.
       After 15 such cycles it takes the slot ahead of the write and the
       drain (Clatskanie-TSB specification, section Bank port scheduling).
   * - a query during a flush
     - retry
   * - L2 credits at zero
     - the head line waits; rows continue until the buffer fills
   * - matrix credits at zero
     - the matrix unit holds its rows
   * - a DTLB response and ``tlb_inval`` in one cycle
     - the response is broadcast; the slot turns stale
   * - a descriptor for a live tag
     - dropped, counted in ``ERR_PROTOCOL``
   * - any port during a core reset
     - inputs are ignored; ``l2_ready``, ``lsu_ready`` and
       ``lsu_query_ready`` are low; every other output is idle (valid low)
   * - first cycle after the core reset ends
     - every input is taken normally
   * - ring access during a core reset
     - error response
   * - ring access during a ring reset
     - ignored; ring outputs idle
