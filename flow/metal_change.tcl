# Release 1.3's change of function, made on release 1.2's spare cells in Metal1 to TopMetal1 and their vias.
#
# One line for each spare: its kind, the new net that its output drives, and its inputs. An input is
#   net:NAME    a net of release 1.2's database
#   new:NAME    the output net of another line
#   in:PORT     the net that the port's input buffer drives
#   pin:INST/P  the net on that pin of release 1.2's database, before any change
#   tie:hi      the tie-high net of the spare's own island
# -drive moves the listed pins off their nets onto the spare's output. -near places the spare by the listed
# cells instead of by the cells it joins. The flip-flop's scan input and the next
# element's come from the thread line. Registers that yosys maps with a reset value of 1 are stored inverted
# (sg13g2_sdfrbpq_1 has no set), so on hreadyout and u_ahb.state[0] the 1 that an unlisted access selects sets
# ready_out to 0 and leaves BUS_IDLE. Each changed register takes release 1.2's next state unless an override
# of rtl/ahb_regs.sv applies.

# AHB-LITE SLAVE, UNLISTED ADDRESS
# unlisted = (word[9:2] != 8'h00) && !clk_access, that is haddr[4] or any of haddr[11:6]
spare nand2 eco_high_word      {A net:_025370_ B net:_025371_}                         ;# haddr[11:6] != 0 (NOR4 and NOR2 of the decode)
spare o21ai eco_unlisted_n     {A1 in:haddr[4] A2 new:eco_high_word B1 net:_025368_}    ;# !(address_phase && unlisted)
spare inv   eco_unlisted       {A new:eco_unlisted_n}                                   ;# address_phase && unlisted

# if (address_phase && unlisted) begin ready_out <= 1'b0; error_out <= 1'b1; state <= BUS_ERROR; end
# state is one-hot (u_ahb.state[0] to [4]: BUS_IDLE stored inverted, BUS_ERROR_END, BUS_CLK_ACK, BUS_CLK_WAIT,
# BUS_ERROR), so the override sets BUS_ERROR's bit and clears each other one.
spare nor2  eco_error_start_n  {A pin:u_ahb.state[4]$_DFF_PN0_/D B new:eco_unlisted}    ;# !(next state is BUS_ERROR), that is !error_start
spare inv   eco_state_error    {A new:eco_error_start_n} -drive {u_ahb.state[4]$_DFF_PN0_/D}
spare mux   eco_idle_left      {A0 pin:u_ahb.state[0]$_DFF_PN1_/D A1 tie:hi S new:eco_unlisted} -drive {u_ahb.state[0]$_DFF_PN1_/D}
spare nand2 eco_error_end_n    {A pin:u_ahb.state[1]$_DFF_PN0_/D B new:eco_unlisted_n}
spare inv   eco_error_end      {A new:eco_error_end_n} -drive {u_ahb.state[1]$_DFF_PN0_/D}
spare nand2 eco_clk_ack_n      {A pin:u_ahb.state[2]$_DFF_PN0_/D B new:eco_unlisted_n}
spare inv   eco_clk_ack        {A new:eco_clk_ack_n} -drive {u_ahb.state[2]$_DFF_PN0_/D}
spare nand2 eco_clk_wait_n     {A pin:u_ahb.state[3]$_DFF_PN0_/D B new:eco_unlisted_n}
spare inv   eco_clk_wait       {A new:eco_clk_wait_n} -drive {u_ahb.state[3]$_DFF_PN0_/D}
spare mux   eco_error_out      {A0 pin:hresp$_DFFE_PN0P_/D A1 tie:hi S new:eco_unlisted} -drive {hresp$_DFFE_PN0P_/D}
spare mux   eco_wait           {A0 pin:hreadyout$_DFFE_PN1P_/D A1 tie:hi S new:eco_unlisted} -drive {hreadyout$_DFFE_PN1P_/D}

# STATUS.ERR
# status_err_next = error_start || (status_err && !(write_pending && write_target == TARGET_STATUS && hwdata[2]))
spare nand2 eco_status_write_n {A pin:u_ahb.write_pending$_DFF_PN0_/Q B pin:u_ahb.write_target[1]$_DFF_PN0_/Q}
spare inv   eco_hwdata2_n      {A in:hwdata[2]}
spare o21ai eco_err_hold_n     {A1 new:eco_status_write_n A2 new:eco_hwdata2_n B1 new:u_ahb.status_err}
spare nand2 eco_status_err_next {A new:eco_error_start_n B new:eco_err_hold_n}
spare flop  u_ahb.status_err   {D new:eco_status_err_next CLK pin:u_ahb.status_bad$_DFF_PN0_/CLK \
                                RESET_B pin:u_ahb.status_bad$_DFF_PN0_/RESET_B SCE pin:u_ahb.status_bad$_DFF_PN0_/SCE}
thread u_ahb.status_err 0 hclk

# if (address_phase && !hwrite && word == WORD_STATUS) rdata[2] <= status_err_next;
spare nand2 eco_status_read_n  {A net:_025368_ B net:_017815_}                          ;# !(address_phase && word == WORD_STATUS)
spare nor2  eco_status_read    {A new:eco_status_read_n B in:hwrite}
# The islands by the bus registers have one mux each, all taken above, so the mux sits 300 um off, where it
# would hang on two nets of 600 um: its output reaches the register through the buffer of the island nearest
# to the register, and release 1.2's next value of hrdata[2] reaches it through the buffer of its own island,
# so that each long net ends at a buffer's wide gate. Release 1.2's next value ending at the mux's A0 broke the
# antenna rule on Metal3 (ratio 257 against 200), and the output ending at the register broke it on Metal4.
spare mux   eco_rdata2_next    {A0 new:eco_rdata2_held A1 new:eco_status_err_next S new:eco_status_read} \
                               -near {_153527_ new:eco_status_err_next new:eco_status_read}
spare buffer eco_rdata2_held   {A pin:hrdata[2]$_DFFE_PN0P_/D} -near new:eco_rdata2_next
spare buffer eco_rdata2        {A new:eco_rdata2_next} -drive {hrdata[2]$_DFFE_PN0P_/D} -near {hrdata[2]$_DFFE_PN0P_}

# LANES
# in_rotation = (bist_busy == 5'b00000) && (bist_fail == 5'b00000). Both the loader's rotation flag and the
# lane's rotation_left store !in_rotation, through one chain of wire buffers from the lane. The five FAIL nets
# of a lane meet at its BIST_FAIL read muxes (lane 0 by x 2310 to 2360, y 1290 to 1330 um; lane 1 by x 2300 to
# 2410, y 1185 to 1210 um), so each gate that takes a FAIL net is placed by the read muxes of its nets (-near),
# and the OR is grouped by which nets pass the same island. Two FAIL nets of lane 0 and one of lane 1 reach the
# read muxes only through a wire buffer, so the gate takes the buffer's output, which carries the same value.
# A branch of 600 um to a gate broke the antenna rule on those nets.

spare nor2  eco_lane0_pass_34 {A pin:g_lane[0].u_lane.u_bist_state.fail$_DFFE_PN0P_/Q B pin:g_lane[0].u_lane.u_bist_bitplane.fail$_DFFE_PN0P_/Q} -near {g_lane[0].u_lane.u_bist_bitplane.fail$_DFFE_PN0P_}
spare nor2  eco_lane0_pass_01 {A pin:wire10470/X B pin:wire10452/X} -near {_132561_ _132560_} ;# seg0 and seg1 FAIL after their wire buffers
spare nand2 eco_lane0_fail_0134 {A new:eco_lane0_pass_34 B new:eco_lane0_pass_01}
spare nor2  eco_lane0_pass    {A new:eco_lane0_fail_0134 B pin:g_lane[0].u_lane.g_bist_seg[2].u_bist.fail$_DFFE_PN0P_/Q} -near _132559_ ;# bist_fail == 5'b00000
spare inv   eco_lane0_idle    {A net:_000013_} -near _088643_                      ;# bist_busy == 5'b00000
spare nand2 eco_lane0_out     {A new:eco_lane0_idle B new:eco_lane0_pass} -drive {wire7615/A} ;# !in_rotation

spare nor2  eco_lane1_pass_12 {A pin:g_lane[1].u_lane.g_bist_seg[1].u_bist.fail$_DFFE_PN0P_/Q B pin:g_lane[1].u_lane.g_bist_seg[2].u_bist.fail$_DFFE_PN0P_/Q} -near {_132555_ _132554_}
spare nor2  eco_lane1_pass_03 {A pin:g_lane[1].u_lane.g_bist_seg[0].u_bist.fail$_DFFE_PN0P_/Q B pin:wire9633/X} -near {_132556_ _132553_} ;# state FAIL after its wire buffer
spare nand2 eco_lane1_fail_0123 {A new:eco_lane1_pass_12 B new:eco_lane1_pass_03}
spare nor2  eco_lane1_pass    {A new:eco_lane1_fail_0123 B pin:g_lane[1].u_lane.u_bist_bitplane.fail$_DFFE_PN0P_/Q} -near _156290_ ;# bist_fail == 5'b00000
spare inv   eco_lane1_idle    {A net:_000053_} -near _084725_                      ;# bist_busy == 5'b00000
spare nand2 eco_lane1_out     {A new:eco_lane1_idle B new:eco_lane1_pass} -drive {wire7784/A} ;# !in_rotation
