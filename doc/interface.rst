Saffron-ROI interface
=====================

This is what a user of ``saffron_roi`` sees at its ports and registers. The
function behind them is in the Saffron-ROI specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``LANES``
     - 5
     - multiply-accumulate lanes, 5 to 8; also the number of lane banks
   * - ``SCAN_CHAINS``
     - 20
     - scan chains, each of at most 320 flops

Ports
-----

Every link uses valid/ready: a transfer happens on a rising edge of its clock
where both are 1. A valid, once raised, stays up with its data unchanged until
the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz or, in the faster speed grade, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - south
     - control clock, half of ``clk`` (57.5 or 67.5 MHz), rising with every
       second ``clk`` rising edge
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - south
     - control reset, active low
   * - ``seg_valid``, ``seg_data[127:0]``
     - in
     - 129
     - ``clk``
     - north
     - segment link, segment word as in the specification
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - north
     - segment link ready, low in reset and in ``bist``
   * - ``roi_valid``, ``roi_data[63:0]``
     - out
     - 65
     - ``clk``
     - east
     - ROI link, ROI word as in the specification
   * - ``roi_ready``
     - in
     - 1
     - ``clk``
     - east
     - ROI link ready
   * - ``pix_in_valid``, ``pix_in_data[127:0]``
     - in
     - 129
     - ``clk``
     - west
     - pixel hit stream in; no ready
   * - ``pix_out_valid``, ``pix_out_data[127:0]``
     - out
     - 129
     - ``clk``
     - east
     - pixel hit stream out, two cycles after the input
   * - ``axi_awvalid``, ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``
     - in
     - 20
     - ``ctrl_clk``
     - south
     - AXI4-Lite write address; ``awprot`` is ignored
   * - ``axi_awready``
     - out
     - 1
     - ``ctrl_clk``
     - south
     -
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - 37
     - ``ctrl_clk``
     - south
     - AXI4-Lite write data
   * - ``axi_wready``
     - out
     - 1
     - ``ctrl_clk``
     - south
     -
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     - 3
     - ``ctrl_clk``
     - south
     - write response, OKAY (0) or SLVERR (2)
   * - ``axi_bready``
     - in
     - 1
     - ``ctrl_clk``
     - south
     -
   * - ``axi_arvalid``, ``axi_araddr[15:0]``, ``axi_arprot[2:0]``
     - in
     - 20
     - ``ctrl_clk``
     - south
     - AXI4-Lite read address; ``arprot`` is ignored
   * - ``axi_arready``
     - out
     - 1
     - ``ctrl_clk``
     - south
     -
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 35
     - ``ctrl_clk``
     - south
     - read data and response
   * - ``axi_rready``
     - in
     - 1
     - ``ctrl_clk``
     - south
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static in capture
     - south
     - scan shift enable
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - ``SCAN_CHAINS``
     - ``ctrl_clk`` for ``scan_in[0]``, ``clk`` for the others
     - south
     - scan chain inputs; the control-domain flops lead chain 0, so
       ``scan_in[0]`` is taken on ``ctrl_clk`` and its budget counts from
       the ``ctrl_clk`` reference
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - ``SCAN_CHAINS``
     - ``clk``
     - south
     - scan chain outputs, 0 in the RTL until the chains are stitched
   * - ``mbist_en``
     - in
     - 1
     - static
     - south
     - memory BIST enable; changes only while ``rst_n`` is asserted
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 2
     - ``clk``
     - south
     - BIST finished; a read differed (``STATUS.MBIST_MAP`` names the
       macro from release 1.2)

Control port
------------

The control port is an AXI4-Lite slave with a 16-bit byte address and 32-bit
data. It takes one write and one read at a time. Addresses must be word
aligned; an address that is not gives SLVERR, with read data 0. ``wstrb`` must be ``4'b1111``; any other write strobe gives SLVERR and
changes nothing, the staging register included. When a write and a read are both waiting, the write is taken
first. Every access is answered within five ``ctrl_clk`` cycles of its
handshake (for a write, the later of AW and W).

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - region
   * - ``0x0000`` to ``0x0014``
     - registers
   * - ``0x1000 + 0x1000*b``, 4 KiB
     - lane bank ``b``, for ``b`` below ``LANES``
   * - ``0x9000``, 4 KiB
     - covariance bank
   * - ``0xA000``, 128 bytes
     - geometry table

Anything else gives SLVERR, with read data 0. So does every access to a lane
bank ``b`` of ``LANES`` or more, the low-half staging write included.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x53524F49``
     - block identifier
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - parameters
     - 3:0 ``LANES``; 7:4 rounds a segment (4 at 5 and 6 lanes, 3 at 7 and 8)
   * - ``0x0008``
     - ``CTRL``
     - RW
     - 0
     - 0 ``RUN``
   * - ``0x000C``
     - ``STATUS``
     - RW bit 0, RO others
     - ``0x2``
     - 0 ``CONST_VALID`` (written by software, and 1 only with the geometry
       table loaded since the core reset); 1 ``DRAINED``; 2 ``CORE_RESET``
       (core domain in reset); 3 ``MBIST_DONE``; 4 ``MBIST_FAIL``; 27:16
       ``MBIST_MAP`` at 5 lanes (from release 1.2)
   * - ``0x0010``
     - ``SEG_COUNT``
     - RO
     - 0
     - 15:0 segments accepted since the core reset, wrapping
   * - ``0x0014``
     - ``ROI_COUNT``
     - RO
     - 0
     - 15:0 ROIs sent since the core reset, wrapping

A write to a read-only register gives SLVERR and changes nothing. Unused bits
read 0 and are ignored on writes; a write to ``STATUS`` writes bit 0 and
ignores bits 31:1. ``CONST_VALID`` takes a 1 only while every one of the 32
geometry words has been written since the last core reset, BIST included;
otherwise the write is answered OKAY and ``CONST_VALID`` stays 0. Software
therefore reads it back after setting it. While the core domain is in reset, ``CTRL.RUN`` and
``STATUS.CONST_VALID`` are held at 0, and writes to them are answered OKAY
and have no effect. ``DRAINED`` is 1 while no segment is in flight. While the
core domain is in reset, ``DRAINED``, ``MBIST_DONE``, ``MBIST_FAIL``,
``MBIST_MAP``, ``SEG_COUNT`` and ``ROI_COUNT`` read 0 and ``CORE_RESET``
reads 1. A control reset alone leaves ``SEG_COUNT``, ``ROI_COUNT`` and the
BIST fields of ``STATUS`` unchanged. ``SEG_COUNT`` and ``ROI_COUNT``
return the count at the ``clk`` edge after the read's address handshake.

Memory BIST map
~~~~~~~~~~~~~~~

From release 1.2, ``STATUS`` holds ``MBIST_MAP`` from bit 16 up, with one
read-only bit for each SRAM macro (bits 27:16 at 5 lanes). Bit 16 + ``k`` is
1 when macro ``k`` returned a word that differed from the expected one during
memory BIST since the last core reset. ``MBIST_FAIL`` is the OR of the field,
so once ``MBIST_DONE`` is 1 a failing block shows ``MBIST_FAIL`` and at
least one bit of the map. In releases 1.0 and 1.1 these bits read 0.

Only the core reset clears the bits. They read 0 in ``func``, where BIST
never runs.

At the built 5 lanes each bit reports one macro as follows. The instance is
the RTL path, which the final netlist and DEF keep as one flat name with the
brackets escaped. The rows and positions are those of the Saffron-ROI
floorplan notes, section Macro rows and bands.

.. list-table::
   :header-rows: 1
   :widths: 8 24 40 28

   * - bit
     - macro
     - instance
     - placed
   * - 16
     - input buffer 0 (IB0), segment bits 31:0
     - ``u_in_buffer.g_slice[0].u_sram.u_macro``
     - input-buffer row, first from the west
   * - 17
     - input buffer 1 (IB1), segment bits 63:32
     - ``u_in_buffer.g_slice[1].u_sram.u_macro``
     - input-buffer row, second from the west
   * - 18
     - input buffer 2 (IB2), segment bits 95:64
     - ``u_in_buffer.g_slice[2].u_sram.u_macro``
     - input-buffer row, third from the west
   * - 19
     - input buffer 3 (IB3), segment bits 127:96
     - ``u_in_buffer.g_slice[3].u_sram.u_macro``
     - input-buffer row, at the east end
   * - 20
     - lane bank 0
     - ``u_const_store.g_bank[0].u_sram.u_macro``
     - bank row A, first from the west
   * - 21
     - lane bank 1
     - ``u_const_store.g_bank[1].u_sram.u_macro``
     - bank row A, second from the west
   * - 22
     - lane bank 2
     - ``u_const_store.g_bank[2].u_sram.u_macro``
     - bank row A, third from the west
   * - 23
     - lane bank 3
     - ``u_const_store.g_bank[3].u_sram.u_macro``
     - bank row B, first from the west
   * - 24
     - lane bank 4
     - ``u_const_store.g_bank[4].u_sram.u_macro``
     - bank row B, second from the west
   * - 25
     - covariance bank
     - ``u_const_store.g_bank[5].u_sram.u_macro``
     - south row, west of the centre gap
   * - 26
     - output buffer 0 (OB0), ROI bits 31:0
     - ``u_out_buffer.u_sram_low.u_macro``
     - south row, east of the centre gap
   * - 27
     - output buffer 1 (OB1), ROI bits 63:32
     - ``u_out_buffer.u_sram_high.u_macro``
     - south row, against the east edge

The field starts at bit 16 and is ``LANES`` + 7 bits wide. The input
buffer's four macros always take bits 19:16 and the lane banks start at bit
20, so the covariance bank and the output buffer move up with the lane
count. Bits above the field read 0. The specification builds 5 to 8 lanes;
the row of 4 lanes gives the layout that the RTL parameter yields there.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - input buffer 0 to 3
     - lane banks 0 to ``LANES`` - 1
     - covariance bank
     - output buffer 0, 1
     - read 0
   * - 4
     - 19:16
     - 23:20
     - 24
     - 25, 26
     - 31:27
   * - 5
     - 19:16
     - 24:20
     - 25
     - 26, 27
     - 31:28
   * - 6
     - 19:16
     - 25:20
     - 26
     - 27, 28
     - 31:29
   * - 7
     - 19:16
     - 26:20
     - 27
     - 28, 29
     - 31:30
   * - 8
     - 19:16
     - 27:20
     - 28
     - 29, 30
     - 31

Memories
~~~~~~~~

A constant bank word (lane bank or covariance bank) at word index ``a`` (0 to
511) is at byte offset ``8*a`` (low half, bits 31:0) and ``8*a + 4`` (high
half, bits 63:32) of its region. A write of the low half goes into a staging
register and is answered OKAY. A write of the high half writes the staged low
half and the written high half to the bank as one word. A read of either half
reads the word from the bank and returns that half. A control reset clears
the staging register to 0.

The geometry table holds 16-bit values in the low half of 32-bit words, at
``0xA000 + 0x40*L + 4*w`` for layer ``L``: ``w`` = 0 radius ``R``, 1 ``RINV``,
2 to 8 ladder edges ``E[1]`` to ``E[7]``, 9 to 15 module edges ``M[1]`` to
``M[7]``. Bits 31:16 are ignored on writes and read 0.

Every memory access except a low-half staging write is decided in the core
domain, as the specification's section Control and memory access says. It is
answered OKAY and done when the core's copy of ``RUN`` is 0, the engine is
drained, the core is neither in reset nor in ``bist``. Otherwise it is
answered SLVERR, with read data 0, and changes nothing. An address outside
the map that reaches the core is answered the same way. The exception is a
write in flight when the core enters reset: it is answered SLVERR and may
have been done.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and AXI read waiting in the same cycle
     - the write is taken first, the read in the next free cycle
   * - a ``RUN`` = 1 write and a memory read waiting together
     - the write first; the read then meets RUN = 1 in the core and gets
       SLVERR
   * - a ``RUN`` = 0 write and a memory access waiting together
     - the write is taken first. The access is decided when it reaches the
       core, and gets SLVERR unless the core's copy of RUN is 0 and the
       engine has drained. Software polls ``STATUS.DRAINED`` before
       accessing memories
   * - a memory access and a segment pop in the same core cycle
     - decided in the core: a granted access blocks pops until it is
       answered; while RUN is 1 the access gets SLVERR
   * - ``RUN`` written to 1 while ``CONST_VALID`` is 0
     - RUN reads back 1, but no segment is popped until ``CONST_VALID`` is 1
   * - ``CONST_VALID`` written to 1 with a geometry word not written since
       the last core reset (a core reset or BIST run after the load, or in
       its middle)
     - answered OKAY, but ``CONST_VALID`` stays 0 and no segment is popped
       until the geometry has been written again and ``CONST_VALID`` set
   * - ``rst_n`` and a memory access in flight
     - the access ends with SLVERR. A write may have been done
   * - ``rst_n`` released and a memory access offered from the first cycle
       after
     - granted when ``RUN`` is 0 and the block is not in ``bist``
   * - ``rst_n`` and a register access
     - served; core-domain fields read 0
   * - ``ctrl_rst_n`` and a segment being fitted
     - the segment is finished; no new segment is popped
   * - ``ctrl_rst_n`` and a bank write accepted by the core
     - the write is done; its answer is dropped
   * - ``ctrl_rst_n`` and a bank write not yet accepted by the core
     - nothing is written
   * - ``rst_n`` and ``ctrl_rst_n`` together
     - both domains reset; the order of release is free
   * - ``mbist_en`` changing while ``rst_n`` is released
     - not allowed; the integration must hold ``mbist_en`` static outside
       core reset
   * - a segment at ``seg_valid`` while the input buffer is full
     - held off by ``seg_ready`` low; nothing is lost
   * - the output buffer full and ``roi_ready`` low
     - the sequencer pops no new segment; the input buffer fills, then
       ``seg_ready`` falls
