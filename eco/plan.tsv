# Revision 3 of the derivative as connections of the release 3.2 layout.
# Rows: create NET; connect CELL PIN NET REASON; scan REGISTER after REGISTER.
# Spares are named spare_GROUP_INDEX (0 NAND2, 1 inverter, 2 register). Every logic net is named in the layout.

# NEW NETS
create	eco1_single_shot
create	eco1_single_shot_next
create	eco1_clear_n
create	eco1_kept_n
create	eco1_kept
create	eco1_gate_idle
create	eco1_gate_enable
create	eco1_control_write_n
create	eco1_write_n
create	eco1_hold_n
create	eco1_read_n
create	eco1_read_other_n
create	eco1_read_bit1
create	eco1_read_bit0_n
create	eco1_read_bit0

# SINGLE_SHOT REGISTER
# On a leaf of the register file's gated clock, reset by the core reset tree, in chain 1 after trigger_enable.
connect	spare_40_2	Q	eco1_single_shot	CONTROL.single_shot
connect	spare_40_2	D	eco1_single_shot_next	from the hold multiplexer
connect	spare_40_2	CLK	clknet_leaf_2__00889_	register_clk leaf, 3 sinks before
connect	spare_40_2	RESET_B	core_reset_tree_0_20_net	core reset leaf of trigger_enable, 5 loads before
connect	spare_40_2	SCE	scan_enable_tree_0_145_net	scan_en leaf, 4 loads before
connect	spare_40_2	SCD	u_engine.u_control_registers.trigger_enable	scan data from trigger_enable
connect	u_engine.u_control_registers.ref_level[3]$_DFF_PP0_	SCD	eco1_single_shot	scan data now from single_shot
scan	spare_40_2	after	u_engine.u_control_registers.trigger_enable$_DFFE_PP0P_

# HOLD MULTIPLEXER
# single_shot takes write data bit 1 on a CONTROL write (_24204_) and holds otherwise.
connect	spare_34_1	A	_24204_	inverse of the CONTROL write
connect	spare_34_1	Y	eco1_control_write_n
connect	spare_28_0	A	_24204_	CONTROL write
connect	spare_28_0	B	u_engine.u_register_port.access_write_data[1]	write data bit 1
connect	spare_28_0	Y	eco1_write_n
connect	spare_34_0	A	eco1_control_write_n
connect	spare_34_0	B	eco1_single_shot
connect	spare_34_0	Y	eco1_hold_n
connect	spare_33_0	A	eco1_write_n
connect	spare_33_0	B	eco1_hold_n
connect	spare_33_0	Y	eco1_single_shot_next

# CLEAR OF TRIGGER_ENABLE
# The compare stage's raise (_16745_) with single_shot set clears trigger_enable unless CONTROL is written.
connect	spare_52_0	A	eco1_single_shot
connect	spare_52_0	B	_16745_	raise of mask_trigger, the D of stage8_hit
connect	spare_52_0	Y	eco1_clear_n
connect	spare_45_0	A	u_engine.u_control_registers.trigger_enable
connect	spare_45_0	B	eco1_clear_n
connect	spare_45_0	Y	eco1_kept_n
connect	spare_45_1	A	eco1_kept_n
connect	spare_45_1	Y	eco1_kept
connect	_49879_	A	eco1_kept	hold input of the trigger_enable multiplexer, inverted leg
connect	_49881_	A1	eco1_kept	hold input of the trigger_enable multiplexer, true leg

# REGISTER FILE GATE
# The gate also opens for the clear, so that trigger_enable sees the edge.
connect	spare_51_1	A	_16784_	the gate's enable before the change
connect	spare_51_1	Y	eco1_gate_idle
connect	spare_51_0	A	eco1_gate_idle
connect	spare_51_0	B	eco1_clear_n
connect	spare_51_0	Y	eco1_gate_enable
connect	u_engine.u_control_registers.u_clock_gate.u_cell	GATE	eco1_gate_enable	enable of the register file's clock gate

# CONTROL READ
# Bit 1 of the read value gains single_shot at address 0x001 (_17432_).
connect	spare_46_0	A	_17432_	decode of address 0x001
connect	spare_46_0	B	eco1_single_shot
connect	spare_46_0	Y	eco1_read_n
connect	spare_40_1	A	_17449_	read value bit 1 before the change
connect	spare_40_1	Y	eco1_read_other_n
connect	spare_40_0	A	eco1_read_other_n
connect	spare_40_0	B	eco1_read_n
connect	spare_40_0	Y	eco1_read_bit1
connect	_43126_	A1	eco1_read_bit1	read value input of held_rdata[1]

# ID
# Bit 0 of the read value is set at address 0x000 (_17441_ is low there): revision 3.
connect	spare_39_1	A	_17435_	read value bit 0 before the change
connect	spare_39_1	Y	eco1_read_bit0_n
connect	spare_39_0	A	eco1_read_bit0_n
connect	spare_39_0	B	_17441_	inverse decode of address 0x000
connect	spare_39_0	Y	eco1_read_bit0
connect	_43112_	A1	eco1_read_bit0	read value input of held_rdata[0]
