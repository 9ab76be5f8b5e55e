# Release 1.4 patch on release 1.3's routed database (layout T39): spare
# pins and the nets that they take. A net is an existing net of the
# database, new:NAME for a net that the patch creates, pin:INSTANCE/PIN for
# the net on that pin before the patch, or tie:high for the nearest tie-high
# net of the netlist with room under the fanout limit. Rows apply in order;
# a pin that was connected leaves its old net.
instance	pin	net
# A spare's inputs are tied high, so each A21O that serves as an AND gate
# takes its B1 from a tie-low net of its cluster.
# INPUT-BUFFER WRITE ENABLE
# wr_en_q drives every slice's A_MEN and A_WEN. It is cleared on the clock
# edge through its D input, D = to_memory & rst_n, and its clear pin is tied
# off, so that a core reset no longer reaches A_MEN from the end of the
# reset tree late in the cycle.
spare_c11_a21o_0	A1	pin:u_in_buffer.wr_en_q$_DFF_PN0_/D
spare_c11_a21o_0	A2	core_reset_leaf_808_net
spare_c11_a21o_0	B1	spare_c11_low_4
spare_c11_a21o_0	X	new:eco_wr_en_next
u_in_buffer.wr_en_q$_DFF_PN0_	D	eco_wr_en_next
u_in_buffer.wr_en_q$_DFF_PN0_	RESET_B	tie:high
# BIST WRITE DATA
# bus_data drives the BIST data pins of every macro. It is cleared on the
# clock edge through its D input, D = next & rst_n, and its clear pin is
# tied off first, which frees the reset leaf pin that A2 then takes.
u_mbist.bus_data$_DFFE_PN0P_	RESET_B	tie:high
spare_c03_a21o_0	A1	pin:u_mbist.bus_data$_DFFE_PN0P_/D
spare_c03_a21o_0	A2	core_reset_leaf_308_net
spare_c03_a21o_0	B1	spare_c03_low_4
spare_c03_a21o_0	X	new:eco_bus_data_next
u_mbist.bus_data$_DFFE_PN0P_	D	eco_bus_data_next
# REQUEST TOGGLE
# Cleared on the control clock's edge through its D input,
# D = next & ctrl_rst_n, with its clear pin tied off, so that a control
# reset reaches the core's request decode early in the cycle.
spare_c00_a21o_0	A1	pin:u_ctrl_regs.mreq_toggle$_DFFE_PN0P_/D
spare_c00_a21o_0	A2	ctrl_reset_leaf_29_net
spare_c00_a21o_0	B1	spare_c00_low_4
spare_c00_a21o_0	X	new:eco_mreq_toggle_next
u_ctrl_regs.mreq_toggle$_DFFE_PN0P_	D	eco_mreq_toggle_next
u_ctrl_regs.mreq_toggle$_DFFE_PN0P_	RESET_B	tie:high
# REQUEST DATA REGISTERS
# No reset, so that a control reset leaves the core's request decode and
# the constant store's clock enable alone.
u_ctrl_regs.mreq_addr[0]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[1]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[2]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[3]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[4]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[5]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[6]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[7]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[8]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[9]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[10]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[11]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[12]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[13]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[14]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_addr[15]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[0]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[1]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[2]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[3]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[4]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[5]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[6]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[7]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[8]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[9]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[10]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[11]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[12]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[13]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[14]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[15]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[16]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[17]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[18]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[19]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[20]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[21]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[22]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[23]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[24]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[25]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[26]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[27]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[28]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[29]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[30]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[31]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[32]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[33]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[34]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[35]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[36]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[37]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[38]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[39]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[40]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[41]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[42]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[43]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[44]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[45]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[46]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[47]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[48]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[49]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[50]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[51]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[52]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[53]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[54]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[55]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[56]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[57]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[58]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[59]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[60]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[61]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[62]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_wdata[63]$_DFFE_PN0P_	RESET_B	tie:high
u_ctrl_regs.mreq_write$_DFFE_PN0P_	RESET_B	tie:high
