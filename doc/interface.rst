.. ============================================================================
.. interface.rst: Narberth-GCE ports and registers
.. ============================================================================

=======================================
Narberth-GCE ports and registers
=======================================

1 Ports
=======

The ports of ``gce`` are listed in the following table. Budgets count from
the mean clock arrival at the registers, and every minimum delay is 0 ns.
Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

====================  ====  =====  =========  =====================================
Port                  Dir   Width  Clock      Function
====================  ====  =====  =========  =====================================
``clk``               in    1                 core clock, 133 MHz
``ctl_phase``         in    1      clk        high in the cycle before a ctl_clk edge
``rst_n``             in    1      clk        core reset, active low
``ctl_rst_n``         in    1      ctl_clk    control reset, active low
``src_tdata``         in    64     clk        source vertex
``src_tvalid``        in    1      clk        source beat valid
``src_tlast``         in    1      clk        last vertex of a frame
``src_tready``        out   1      clk        source beat accepted
``pt_tdata``          out   64     clk        corrected point
``pt_tvalid``         out   1      clk        point valid
``pt_tlast``          out   1      clk        last point of a frame
``pt_tready``         in    1      clk        point accepted
``axil_awaddr``       in    12     ctl_clk    write address
``axil_awvalid``      in    1      ctl_clk
``axil_awready``      out   1      ctl_clk
``axil_wdata``        in    32     ctl_clk    write data
``axil_wstrb``        in    4      ctl_clk    byte strobes
``axil_wvalid``       in    1      ctl_clk
``axil_wready``       out   1      ctl_clk
``axil_bresp``        out   2      ctl_clk    OKAY (0) or SLVERR (2)
``axil_bvalid``       out   1      ctl_clk
``axil_bready``       in    1      ctl_clk
``axil_araddr``       in    12     ctl_clk    read address
``axil_arvalid``      in    1      ctl_clk
``axil_arready``      out   1      ctl_clk
``axil_rdata``        out   32     ctl_clk    read data
``axil_rresp``        out   2      ctl_clk    OKAY (0) or SLVERR (2)
``axil_rvalid``       out   1      ctl_clk
``axil_rready``       in    1      ctl_clk
``irq``               out   1      ctl_clk    interrupt, active high, level
``scan_en``           in    1      clk        scan shift enable
``scan_mode``         in    1                 scan mode, static
``scan_in``           in    16     clk        scan chain inputs
``scan_out``          out   16     clk        scan chain outputs
====================  ====  =====  =========  =====================================

The input and output budgets are 3.75 ns for the source stream and
``ctl_phase``, 3.4 ns for the point stream, 6.0 ns for AXI4-Lite and
``irq``, and 10 ns for the scan ports in shift mode.

Every output comes from a register. Valid and data inputs are registered at
the port. The ready inputs ``pt_tready``, ``axil_bready`` and
``axil_rready`` drive the load enables of their register slices directly.

2 Streams
=========

2.1 Source beat
---------------

The bits of ``src_tdata`` are given in the following table.

=======  ============================================================
Bits     Field
=======  ============================================================
23:0     X, signed
47:24    Y, signed
48       draw flag: the segment that ends at this vertex is drawn
63:49    reserved, ignored
=======  ============================================================

``src_tlast`` marks the last vertex of a frame. The draw flag of the first
vertex of a frame is ignored. The source stream accepts at most one beat in
two cycles, which matches a 16-bit DDR2-266 memory.

2.2 Point beat
--------------

The bits of ``pt_tdata`` are given in the following table.

=======  ============================================================
Bits     Field
=======  ============================================================
15:0     X galvo code
31:16    Y galvo code
32       laser on while moving to this point
33       point is a source vertex (0: inserted midpoint)
34       first point of a frame
63:35    zero
=======  ============================================================

``pt_tlast`` marks the last point of a frame, which is its last vertex.

2.3 Back-pressure
-----------------

``src_tready`` falls when the vertex buffer is full or the core is
blocked by reset. ``pt_tvalid`` stays high until ``pt_tready`` takes the
beat, and ``pt_tdata`` and ``pt_tlast`` do not change meanwhile. Only a
core reset withdraws the beat (specification, section 3.2). The engine
keeps working while ``pt_tready`` is low until the reorder window and the
contexts are full. No beat is lost or repeated under any pattern of
``pt_tready``.

3 Registers
===========

3.1 Access
----------

The AXI4-Lite slave handles one write and one read at a time, each with its
own channel. Addresses are byte addresses, and bits 1:0 are ignored. A
write with ``axil_wstrb`` other than 4'hF updates only the enabled bytes.
An access to an address not listed below gets SLVERR, and a read of it
returns 0. When a read and a write to the same register are accepted in
the same cycle, the read returns the value before the write.

3.2 Map
-------

The registers are listed in the following table.

=======  ===================  ======  =====================================================
Offset   Name                 Access  Contents
=======  ===================  ======  =====================================================
0x000    ID                   RO      0x47434501
0x004    CTRL                 RW      bit 0 WINDOW_REQ
0x008    STATUS               RO      bit 0 WINDOW_OPEN, 1 COMMIT_PENDING, 2 CORE_RESET,
                                      3 IDLE, 4 GRID_BUSY
0x00C    IRQ_STATUS           RW1C    bit 0 FRAME_DONE, 1 WINDOW_OPENED, 2 COMMIT_DONE,
                                      3 DENOM_FAULT
0x010    IRQ_ENABLE           RW      bits 3:0, as IRQ_STATUS
0x014    COMMIT               WO      write any value to commit the staging set
0x018    GRID_INDEX           RW      bits 11:0, node row * 64 + col
0x01C    GRID_DATA            WO      bits 15:0 gx, 31:16 gy; GRID_INDEX then increments
0x020    FRAME_COUNT          RO      frames whose last point has left
0x024    CORRECTION_COUNT     RO      corrections issued
0x028    LANES                RO      the build's lane count
0x040    STAGE_A00            RW      bits 23:0
0x044    STAGE_A01            RW      bits 23:0
0x048    STAGE_A02            RW      bits 23:0
0x04C    STAGE_A10            RW      bits 23:0
0x050    STAGE_A11            RW      bits 23:0
0x054    STAGE_A12            RW      bits 23:0
0x058    STAGE_A20            RW      bits 23:0
0x05C    STAGE_A21            RW      bits 23:0
0x060    STAGE_A22            RW      bits 23:0
0x064    STAGE_CX             RW      bits 17:0
0x068    STAGE_CY             RW      bits 17:0
0x06C    STAGE_K1             RW      bits 17:0
0x070    STAGE_K2             RW      bits 17:0
0x074    STAGE_TOL            RW      bits 11:0
=======  ===================  ======  =====================================================

Unused bits read 0. Write-only registers read 0. The reset values are 0,
except STAGE_A00 = 0x100, STAGE_A11 = 0x100, STAGE_A22 = 0x10000 and
STAGE_TOL = 0x10. Both committed sets reset to the same values.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An
event sets its IRQ_STATUS bit whatever IRQ_ENABLE holds. FRAME_COUNT and
CORRECTION_COUNT are core registers, so ``rst_n`` clears them, and they
wrap at 2^32. STATUS.COMMIT_PENDING is set from the response of a COMMIT
write until the copy has been made. STATUS.GRID_BUSY is set while a grid
word is held or on its way to its bank. While CORE_RESET is set,
COMMIT_PENDING and GRID_BUSY may read 1 with nothing outstanding.
STATUS.IDLE reads 1 when the vertex buffer, the contexts, the issue stages
and the reorder window are empty, though the last point may still wait in
the output register for ``pt_tready``, and while the core is in reset.

FRAME_DONE is set within three ``clk`` cycles of the transfer of a frame's last
point, and FRAME_COUNT counts one cycle after that transfer. COMMIT_DONE
is set within three cycles of the copy, the edge from which COMMIT_PENDING
reads 0, and WINDOW_OPENED within three cycles of WINDOW_OPEN. DENOM_FAULT
is set at the end of the keystone stages, before the faulting point leaves.
CORRECTION_COUNT counts each correction as it issues.

GRID_INDEX increments only when a GRID_DATA word is accepted with OKAY,
and wraps from 4095 to 0. A GRID_DATA write with partial strobes merges the
enabled bytes into the last GRID_DATA word answered OKAY (0 after a control
reset). A COMMIT write commits whatever its strobes. Writes to read-only
registers are answered OKAY and change nothing. A commit or grid word that
is still on its way to the core when the core is blocked (specification,
section 3.2, step 2) is dropped.

3.3 Where requests meet
-----------------------

The outcomes where requests meet on one register or resource are given in
the following table.

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
Read and write of one register in one cycle     the read returns the old value
COMMIT while both sets are in use               OKAY at once; COMMIT_PENDING is set until the copy, and
                                                no new frame starts meanwhile
Staging or COMMIT write while a commit waits    the write response waits until the copy is done
GRID_DATA outside a load window                 SLVERR, word dropped (base revision), also while a
                                                window is requested but not yet open
GRID_DATA while the holding register is full    the write response waits
WINDOW_REQ while frames run                     started frames finish, unstarted ones wait, then
                                                WINDOW_OPEN is set
CTRL, COMMIT or GRID_DATA write in core reset   SLVERR, no effect
Any access in control reset                     not accepted (ready low)
IRQ_STATUS clear and a new event in one cycle   the event wins, the bit stays set
Source beat in core reset                       not accepted (``src_tready`` low)
``pt_tready`` low                               the point and its flags are held
==============================================  ==========================================================

3.4 Changed revision
--------------------

The changed revision ``gce_eco`` has the same ports and register map. Only
the answer to a GRID_DATA write differs, as the following table gives. The
word's effect on the points of running frames is specified in the
specification, section 11.

==============================================  ==========================================================
GRID_DATA write                                 Response and effect
==============================================  ==========================================================
Core out of reset, no window requested          OKAY, and the word is written while frames run
Window requested but not yet open               OKAY, and the word is written at once
Window open                                     OKAY, as in the base revision
Holding register or crossing still busy         the response waits until the word before has left the
                                                holding register, then as above
Core in reset (CORE_RESET set)                  SLVERR, word dropped
==============================================  ==========================================================

BVALID rises at the control edge at which the word is sent to the core.
GRID_INDEX increments with every word answered OKAY, in every row above.
