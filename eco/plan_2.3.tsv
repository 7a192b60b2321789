kind	cluster	instance	cell	pins	function
spare	spare_09	spare_09_aoi21x1_0	AOI21x1_ASAP7_75t_L	A1=rebuffer17743/Y A2=u_reg_port.core_busy$_DFF_P_/QN B=u_reg_port.u_req_sync.q$_DFF_P_/QN Y=eco_core_take	core takes the request level only while its acknowledge is low
spare	spare_09	spare_09_aoi22x1_0	AOI22x1_ASAP7_75t_L	A1=_087666_/A1 A2=_087666_/A1 B1=_073421_/Y B2=u_reg_port.core_ack$_DFF_P_/QN Y=eco_core_reset_ack	core reset sets the acknowledge level once busy is low
spare	spare_09	spare_09_and3x1_0	AND3x1_ASAP7_75t_L	A=u_reg_port.core_busy$_DFF_P_/QN B=rebuffer17743/Y C=_074386_/Y Y=eco_core_refuse	refusal held while the request level is high
spare	spare_09	spare_09_or3x1_0	OR3x1_ASAP7_75t_L	A=u_reg_port.core_ack$_DFF_P_/D B=eco_core_reset_ack C=eco_core_refuse Y=eco_core_ack_next	core acknowledge level, next state
spare	spare_09	spare_09_invx2_0	INVx2_ASAP7_75t_L	A=_073456_/Y Y=eco_wait_ack_n	port waits and sees the acknowledge, inverted
spare	spare_09	spare_09_nor2x1_0	NOR2x1_ASAP7_75t_L	A=eco_wait_ack_n B=u_reg_port.u_busy_sync.q$_DFF_P_/QN Y=eco_port_acknowledge	port acknowledge: acknowledge and busy both seen
spare	spare_09	spare_09_nand2x1_0	NAND2x1_ASAP7_75t_L	A=_073456_/Y B=u_reg_port.u_busy_sync.q$_DFF_P_/QN Y=eco_port_not_refused	port refusal: acknowledge seen without busy, inverted
spare	spare_09	spare_09_and2x2_0	AND2x2_ASAP7_75t_L	A=u_reg_port.port_state[1]$_DFF_P_/D B=eco_port_not_refused Y=eco_port_state_1	port state bit 1 cleared on a refusal (wait to idle)
spare	spare_00	spare_00_nand2x1_0	NAND2x1_ASAP7_75t_L	A=_099072_/A B=_099072_/B Y=eco_id_address_n	ID address decode, inverted
spare	spare_00	spare_00_and2x2_0	AND2x2_ASAP7_75t_L	A=u_reg_port.rdata_hold[1]$_DFF_P_/D B=eco_id_address_n Y=eco_id_bit1	ID bit 1 cleared
spare	spare_00	spare_00_or2x2_1	OR2x2_ASAP7_75t_L	A=u_reg_port.rdata_hold[2]$_DFF_P_/D B=_099072_/Y Y=eco_id_bit2	ID bit 2 set
move	-	_087666_	-	B2=eco_core_take	core busy level, next state, from the gated take
move	-	u_reg_port.core_ack$_DFF_P_	-	D=eco_core_ack_next	core acknowledge level from its new next state
move	-	_105510_	-	B2=eco_wait_ack_n	port request level dropped as the port acknowledges or sees a refusal
move	-	_105186_	-	A1=eco_port_acknowledge	port state bit 0 from the new acknowledge
move	-	_105186_	-	A2=eco_port_acknowledge	port state bit 0 from the new acknowledge
move	-	_105186_	-	A3=eco_port_acknowledge	port state bit 0 from the new acknowledge
move	-	_115654_	-	B2=eco_port_acknowledge	reg_ack level from the new acknowledge
move	-	u_reg_port.u_rdata_gate.u_cell	-	ENA=eco_port_acknowledge	reg_rdata load from the new acknowledge
move	-	u_reg_port.port_state[1]$_DFF_P_	-	D=eco_port_state_1	port state bit 1 from its new next state
move	-	_084704_	-	B=_073274_/Y	port withdraws on reg_req low alone, without the acknowledge seen
move	-	u_reg_port.rdata_hold[0]$_DFF_P_	-	D=spare_00_or2x2_0/A	ID bit 0 back to the read data alone
move	-	u_reg_port.rdata_hold[1]$_DFF_P_	-	D=eco_id_bit1	ID bit 1 cleared for the ID address
move	-	u_reg_port.rdata_hold[2]$_DFF_P_	-	D=eco_id_bit2	ID bit 2 set for the ID address
