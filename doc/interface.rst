Kokand-CQM interface
====================

This manual gives every port and register of ``cqm_top`` and of its partition ``cqm_bank``, and the outcome wherever two requests can meet on one address or resource. Behaviour behind the ports is in the specification (Kokand-CQM specification). Bit numbering is little-endian, and a field ``x[a:b]`` of a bus is counted from bit 0 of that bus.

Top-level ports
---------------

All core-side ports are timed to ``clk``. The register port is timed to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released synchronously inside
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 5.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``crd_valid[7:0]``
     - in
     - 8
     - clk
     - lane k offers a credit
   * - ``crd_data[127:0]``
     - in
     - 128
     - clk
     - lane k at ``[16k+15:16k]``: flow_id at ``[16k+15:16k+2]``, count at ``[16k+1:16k]``
   * - ``crd_ready[7:0]``
     - out
     - 8
     - clk
     - lane k accepts; registered
   * - ``msg_valid[7:0]``
     - out
     - 8
     - clk
     - bank k presents a message
   * - ``msg_data[255:0]``
     - out
     - 256
     - clk
     - message of bank k at ``[32k+31:32k]``
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``reg_wr``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - 16
     - reg_clk
     - address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional mode
   * - ``scan_in[36:0]``
     - in
     - 37
     - clk, reg_clk
     - chain inputs (see Scan)
   * - ``scan_out[36:0]``
     - out
     - 37
     - clk, reg_clk
     - chain outputs; driven low until the chains are stitched

Credit lanes
~~~~~~~~~~~~

A credit is transferred on lane k at a rising edge of ``clk`` where ``crd_valid[k]`` and ``crd_ready[k]`` are both high. The lane's data is then taken whatever its content. A credit with count 0 is accepted and dropped. It uses no FIFO place, returns no message and costs no token.

``crd_ready[k]`` is a register output. It can fall while ``crd_valid[k]`` is high, and ``crd_valid[k]`` may rise or fall at any edge. The leaf needs no knowledge of banks: every lane may carry credits for any bank in any order. ``crd_ready`` is low while ``rst_n`` is low, from the instant the pin falls, and stays low until the reset has passed every internal reset stage (see the specification, Resets). It first rises at the fifth rising edge of ``clk`` after ``rst_n`` rises.

Message lanes
~~~~~~~~~~~~~

Bank k sends at most one message per cycle on lane k, with ``msg_valid[k]`` high in that cycle. There is no ready: the transmit block samples every lane in every cycle. ``msg_data`` carries no meaning while ``msg_valid`` is low.

.. list-table:: Message format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:22]``
     - device
   * - ``[21]``
     - core
   * - ``[20:8]``
     - queue, ``(voq_base + queue_offset) mod 8192``
   * - ``[7:0]``
     - count, pending credits times ``(worth + 1)``, at most 240

Register port
~~~~~~~~~~~~~

The handshake is four-phase on ``reg_clk``:

1. The requester drives ``reg_addr``, ``reg_wr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The port raises ``reg_ack``. For a read, ``reg_rdata`` is valid from that edge until ``reg_ack`` falls.
3. The requester lowers ``reg_req``. It may change the other inputs at the same edge.
4. The port lowers ``reg_ack`` at a later edge, and takes no new request until it has.

A request is taken when ``reg_req`` is seen high while the port is idle. The address, direction and write data are captured at that edge into registers that only a new request loads, so the inputs are free again once ``reg_ack`` is seen high. Exactly one access is made for each request, and nothing is written after its acknowledge.

Register map
------------

``reg_addr[15:14]`` selects the space.

.. list-table::
   :header-rows: 1

   * - Space
     - Address
     - Read
     - Write
   * - 0, flow table
     - ``reg_addr[13:0]`` = flow_id
     - entry of that flow, corrected, with flags
     - entry of that flow, bits ``[25:0]`` of ``reg_wdata``
   * - 1, port table
     - ``reg_addr[9:0]`` = port, ``reg_addr[12:10]`` = replica for a read
     - entry from bank ``reg_addr[12:10]``'s replica, corrected, with flags
     - entry in all eight replicas, bits ``[26:0]`` of ``reg_wdata``
   * - 2, ECC counters
     - ``reg_addr[5:3]`` = bank, ``reg_addr[1:0]`` = counter
     - counter in ``[15:0]``, other bits 0
     - clears the counter; data ignored
   * - 3, control
     - any
     - injection register
     - injection register

Address bits that no row names are ignored. ``reg_addr[13]`` in space 1 is ignored.

.. list-table:: Flow entry (26 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - sys_port
   * - ``[17:10]``
     - queue_offset
   * - ``[21:18]``
     - worth; a credit is worth ``worth + 1`` units
   * - ``[25:22]``
     - reserved, stored and returned as written

.. list-table:: Port entry (27 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - device
   * - ``[10]``
     - core
   * - ``[23:11]``
     - voq_base
   * - ``[26:24]``
     - reserved, stored and returned as written

A table read returns the entry after correction in the low bits, bit 31 set if a single error was corrected, and bit 30 set if the codeword is uncorrectable (its data bits are then returned as read, uncorrected). Bits between the entry and bit 30 read 0. A table read changes no counter.

.. list-table:: ECC counters (one set in each bank)
   :header-rows: 1

   * - ``reg_addr[1:0]``
     - Counts
   * - 0
     - flow-table lookups with a corrected single error
   * - 1
     - flow-table lookups with an uncorrectable codeword
   * - 2
     - port-table lookups with a corrected single error
   * - 3
     - port-table lookups with an uncorrectable codeword

Counters are 16 bits, saturate at 65,535, and count lookups only. A port-table error is counted only for a lookup whose flow entry was not uncorrectable. Counters are cleared by ``rst_n`` and by a write.

.. list-table:: Injection register (space 3)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[5:0]``
     - first codeword bit to flip
   * - ``[6]``
     - first flip enabled
   * - ``[13:8]``
     - second codeword bit to flip
   * - ``[14]``
     - second flip enabled

Other bits read 0. The next table write, of either table, stores its codeword with the enabled bits inverted, and the register then clears to 0. A port-table write applies the same flips in every replica. A position beyond the codeword (32 and up for a flow entry, 34 and up for a port entry) flips nothing, and two enabled flips of the same position leave the bit as it was. The register is cleared by ``rst_n``. Codeword layouts are in the specification (Error correction).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a flow-table write on one entry
     - The lookup sees the entry as it stands when its S9 slot reads the macro. A write holds two consecutive S9 slots of its bank, so a lookup reads either before the read slot (old entry) or after the write slot (new entry).
   * - A lookup and a flow-table write to the other entry of the same word
     - The lookup's entry is unchanged: the write stores the neighbour's codeword exactly as read, errors included.
   * - A port-table broadcast write and lookups
     - Each bank writes its replica in its own S10 slot. A lookup whose port-table read falls before that slot sees the old entry, one after it the new. Banks can differ by a few cycles, so messages of different banks sent near the write can carry old and new values. The acknowledge comes after every replica is written.
   * - Two credits of one flow in one group, or in consecutive groups
     - Their counts are added. The order in which credits of one flow are merged is free, and only the sum of message counts per flow is defined.
   * - A merge into the entry being issued
     - The entry is sent as it was, and the whole sum of the group for that flow goes into a new entry.
   * - A credit for a flow whose entry reaches 15
     - The entry is filled to 15 and closed, and the remainder starts a new entry.
   * - Two register requests
     - Impossible: the handshake admits one at a time.
   * - A register access and a lookup in one bank
     - The access takes the S9 slot, and the lookup waits. The access costs the lookup slots in the table below.
   * - A read of an ECC counter in the cycle it counts
     - Free: the read returns the value before or after the count.
   * - A counter clear in the cycle it counts
     - The counter reads 0 or 1 afterwards; which one is free.

.. list-table:: Lookup slots taken by a register access
   :header-rows: 1

   * - Access
     - Slots
   * - flow-table read
     - 1, in bank ``flow_id[2:0]``
   * - flow-table write
     - 2 consecutive, in bank ``flow_id[2:0]``
   * - port-table read
     - 1, in bank ``reg_addr[12:10]``
   * - port-table write
     - 1, in every bank
   * - ECC counter, control
     - none

Partition ports (``cqm_bank``)
------------------------------

Every port of the partition is registered inside it, except ``clk`` and the scan ports. All are timed to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's first reset stage. The bank takes credits and commands from the second rising edge of ``clk`` after ``rst_n`` rises.
   * - ``crd_valid[3:0]``
     - in
     - 4
     - credit slot k valid; valid slots are packed from slot 0, oldest first. S6 and the input buffer never hold more than 40 credits together, and a credit leaves them at the edge that moves it into S7, which ``crd_token`` reports.
   * - ``crd_flow[43:0]``
     - in
     - 44
     - local flow index (flow_id[13:3]) of slot k at ``[11k+10:11k]``
   * - ``crd_count[7:0]``
     - in
     - 8
     - count of slot k at ``[2k+1:2k]``, 1 to 3
   * - ``crd_token[2:0]``
     - out
     - 3
     - credits that entered S7 at the last edge, from the input buffer or straight from S6, 0 to 4
   * - ``msg_valid``
     - out
     - 1
     - message valid
   * - ``msg_data[31:0]``
     - out
     - 32
     - message, in the top-level format
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle command strobe
   * - ``cfg_op[2:0]``
     - in
     - 3
     - 0 flow read, 1 flow write, 2 port read, 3 port write, 4 counter read, 5 counter clear; 6 and 7 are reserved, do nothing and give no ``cfg_done``, and are not commands, so the bank takes the next command in any later cycle
   * - ``cfg_addr[10:0]``
     - in
     - 11
     - local flow index, port in ``[9:0]``, or counter in ``[1:0]``
   * - ``cfg_wdata[26:0]``
     - in
     - 27
     - entry to write
   * - ``cfg_flip[13:0]``
     - in
     - 14
     - injection for this write, in the injection register's layout less bit 7
   * - ``cfg_done``
     - out
     - 1
     - one-cycle strobe: the command has finished
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - result of a read with its ``cfg_done``, else 0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - chain outputs; driven low until stitched

``cfg_flip`` packs the injection register's fields as ``{enable_b, position_b[5:0], enable_a, position_a[5:0]}``. A bank takes a new command only after ``cfg_done`` of the last one, which the top's register block ensures by running one access at a time. ``cfg_op``, ``cfg_addr``, ``cfg_wdata`` and ``cfg_flip`` are ignored while ``cfg_valid`` is low, and so are the bits that a command does not use.
