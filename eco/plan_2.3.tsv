kind	cluster	instance	cell	pins	function
spare	spare_20	spare_20_and3x1_0	AND3x1_ASAP7_75t_L	A=u_store.sweep_address[4]$_DFFE_PP_/QN B=u_store.sweep_address[5]$_DFFE_PP_/QN C=u_store.sweep_address[6]$_DFFE_PP_/QN Y=eco_sweep_low3	sweep address bits 4 to 6 all low
spare	spare_20	spare_20_nand2x1_0	NAND2x1_ASAP7_75t_L	A=eco_sweep_low3 B=u_store.sweep_address[7]$_DFFE_PP_/QN Y=eco_sweep_past16	sweep address 16 or more
spare	spare_20	spare_20_nor2x1_0	NOR2x1_ASAP7_75t_L	A=eco_sweep_past16 B=u_store.sweeping$_DFFE_PP_/QN Y=eco_sweep_early_local	sweep running and below address 16
spare	spare_20	spare_20_bufx4_0	BUFx4_ASAP7_75t_L	A=eco_sweep_early_local Y=eco_sweep_early	sweep_early to the register port
spare	spare_09	spare_09_aoi21x1_0	AOI21x1_ASAP7_75t_L	A1=u_reg_port.core_busy$_DFF_P_/QN A2=eco_sweep_early B=u_reg_port.u_req_sync.q$_DFF_P_/QN Y=eco_core_take	core busy term: request level high, and busy or past sweep_early
spare	spare_09	spare_09_nand3x1_0	NAND3x1_ASAP7_75t_L	A=rebuffer17743/Y B=_074386_/Y C=_087666_/A1 Y=eco_core_ack_held_n	acknowledge held while the request level is high, out of reset, inverted
spare	spare_09	spare_09_nor2x1_0	NOR2x1_ASAP7_75t_L	A=eco_core_ack_held_n B=_073421_/Y Y=eco_core_ack_idle	acknowledge held without busy
spare	spare_09	spare_09_or2x2_0	OR2x2_ASAP7_75t_L	A=u_reg_port.core_ack$_DFF_P_/D B=eco_core_ack_idle Y=eco_core_ack_next	core acknowledge level, next state
spare	spare_09	spare_09_invx2_0	INVx2_ASAP7_75t_L	A=_073456_/Y Y=eco_wait_ack_n	port waits and sees the acknowledge, inverted
spare	spare_00	spare_00_nand2x1_0	NAND2x1_ASAP7_75t_L	A=_099072_/A B=_099072_/B Y=eco_id_address_n	ID address decode, inverted
spare	spare_00	spare_00_and2x2_0	AND2x2_ASAP7_75t_L	A=u_reg_port.rdata_hold[1]$_DFF_P_/D B=eco_id_address_n Y=eco_id_bit1	ID bit 1 cleared
spare	spare_00	spare_00_or2x2_1	OR2x2_ASAP7_75t_L	A=u_reg_port.rdata_hold[2]$_DFF_P_/D B=_099072_/Y Y=eco_id_bit2	ID bit 2 set
move	-	_087666_	-	B2=eco_core_take	core busy level, next state, with the take held off early in the sweep
move	-	u_reg_port.core_ack$_DFF_P_	-	D=eco_core_ack_next	core acknowledge level from its new next state
move	-	_105510_	-	B2=eco_wait_ack_n	port request level dropped as the port acknowledges
move	-	_084704_	-	B=_073274_/Y	port withdraws on reg_req low alone, without the acknowledge seen
move	-	u_reg_port.rdata_hold[0]$_DFF_P_	-	D=spare_00_or2x2_0/A	ID bit 0 back to the read data alone
move	-	u_reg_port.rdata_hold[1]$_DFF_P_	-	D=eco_id_bit1	ID bit 1 cleared for the ID address
move	-	u_reg_port.rdata_hold[2]$_DFF_P_	-	D=eco_id_bit2	ID bit 2 set for the ID address
