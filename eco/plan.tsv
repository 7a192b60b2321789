kind	cluster	instance	cell	pins	function
spare	spare_00	spare_00_or2x2_0	OR2x2_ASAP7_75t_L	A=u_reg_port.rdata_hold[0]$_DFF_P_/D B=_099072_/Y Y=eco_id_bit0	ID bit 0: read data bit 0 or the ID address decode
spare	spare_18	spare_18_bufx4_0	BUFx4_ASAP7_75t_L	A=u_rob.head[0]$_DFF_P_/QN Y=eco_head_0	ROB head bit 0 (inverted) to the compare
spare	spare_18	spare_18_invx4_0	INVx4_ASAP7_75t_L	A=u_rob.head[1]$_DFF_P_/QN Y=eco_head_1	ROB head bit 1 to the compare
spare	spare_23	spare_23_bufx4_0	BUFx4_ASAP7_75t_L	A=u_rob.head[2]$_DFF_P_/QN Y=eco_head_2	ROB head bit 2 (inverted) to the compare
spare	spare_23	spare_23_invx4_0	INVx4_ASAP7_75t_L	A=u_rob.head[3]$_DFF_P_/QN Y=eco_head_3	ROB head bit 3 to the compare
spare	spare_21	spare_21_bufx4_0	BUFx4_ASAP7_75t_L	A=u_rob.head[4]$_DFF_P_/QN Y=eco_head_4	ROB head bit 4 (inverted) to the compare
spare	spare_21	spare_21_invx4_0	INVx4_ASAP7_75t_L	A=u_rob.head[5]$_DFF_P_/QN Y=eco_head_5	ROB head bit 5 to the compare
spare	spare_22	spare_22_bufx4_0	BUFx4_ASAP7_75t_L	A=u_rob.head[6]$_DFF_P_/QN Y=eco_head_6	ROB head bit 6 (inverted) to the compare
spare	spare_23	spare_23_bufx2_0	BUFx2_ASAP7_75t_L	A=u_precheck.queue_count[0]$_DFF_P_/QN Y=eco_count_0	queue count bit 0 (inverted) to the valid terms
spare	spare_18	spare_18_bufx2_0	BUFx2_ASAP7_75t_L	A=u_precheck.queue_count[1]$_DFF_P_/QN Y=eco_count_1	queue count bit 1 (inverted) to the valid terms
spare	spare_15	spare_15_xor2x2_0	XOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[0]$_DFF_P_/QN B=eco_head_0 Y=eco_differ0_0	word 0 bit 0 differs from the head
spare	spare_15	spare_15_nor2x1_0	NOR2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[0]$_DFF_P_/QN B=eco_head_0 Y=eco_both_low1_0	word 1 bit 0 compare, first half
spare	spare_15	spare_15_aoi21x1_0	AOI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[0]$_DFF_P_/QN A2=eco_head_0 B=eco_both_low1_0 Y=eco_differ1_0	word 1 bit 0 differs from the head
spare	spare_15	spare_15_xnor2x2_0	XNOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[1]$_DFF_P_/QN B=eco_head_1 Y=eco_differ0_1	word 0 bit 1 differs from the head
spare	spare_15	spare_15_nand2x1_0	NAND2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[1]$_DFF_P_/QN B=eco_head_1 Y=eco_not_both1_1	word 1 bit 1 compare, first half
spare	spare_15	spare_15_oai21x1_0	OAI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[1]$_DFF_P_/QN A2=eco_head_1 B=eco_not_both1_1 Y=eco_differ1_1	word 1 bit 1 differs from the head
spare	spare_15	spare_15_or2x2_0	OR2x2_ASAP7_75t_L	A=eco_differ0_0 B=eco_differ0_1 Y=eco_miss0_15	word 0 bits 0 and 1 miss
spare	spare_15	spare_15_or2x2_1	OR2x2_ASAP7_75t_L	A=eco_differ1_0 B=eco_differ1_1 Y=eco_miss1_15	word 1 bits 0 and 1 miss
spare	spare_14	spare_14_xor2x2_0	XOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[2]$_DFF_P_/QN B=eco_head_2 Y=eco_differ0_2	word 0 bit 2 differs from the head
spare	spare_14	spare_14_nor2x1_0	NOR2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[2]$_DFF_P_/QN B=eco_head_2 Y=eco_both_low1_2	word 1 bit 2 compare, first half
spare	spare_14	spare_14_aoi21x1_0	AOI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[2]$_DFF_P_/QN A2=eco_head_2 B=eco_both_low1_2 Y=eco_differ1_2	word 1 bit 2 differs from the head
spare	spare_14	spare_14_xnor2x2_0	XNOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[3]$_DFF_P_/QN B=eco_head_3 Y=eco_differ0_3	word 0 bit 3 differs from the head
spare	spare_14	spare_14_nand2x1_0	NAND2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[3]$_DFF_P_/QN B=eco_head_3 Y=eco_not_both1_3	word 1 bit 3 compare, first half
spare	spare_14	spare_14_oai21x1_0	OAI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[3]$_DFF_P_/QN A2=eco_head_3 B=eco_not_both1_3 Y=eco_differ1_3	word 1 bit 3 differs from the head
spare	spare_14	spare_14_or2x2_0	OR2x2_ASAP7_75t_L	A=eco_differ0_2 B=eco_differ0_3 Y=eco_miss0_14	word 0 bits 2 and 3 miss
spare	spare_14	spare_14_or2x2_1	OR2x2_ASAP7_75t_L	A=eco_differ1_2 B=eco_differ1_3 Y=eco_miss1_14	word 1 bits 2 and 3 miss
spare	spare_19	spare_19_xor2x2_0	XOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[4]$_DFF_P_/QN B=eco_head_4 Y=eco_differ0_4	word 0 bit 4 differs from the head
spare	spare_19	spare_19_nor2x1_0	NOR2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[4]$_DFF_P_/QN B=eco_head_4 Y=eco_both_low1_4	word 1 bit 4 compare, first half
spare	spare_19	spare_19_aoi21x1_0	AOI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[4]$_DFF_P_/QN A2=eco_head_4 B=eco_both_low1_4 Y=eco_differ1_4	word 1 bit 4 differs from the head
spare	spare_19	spare_19_xnor2x2_0	XNOR2x2_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[5]$_DFF_P_/QN B=eco_head_5 Y=eco_differ0_5	word 0 bit 5 differs from the head
spare	spare_19	spare_19_nand2x1_0	NAND2x1_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[5]$_DFF_P_/QN B=eco_head_5 Y=eco_not_both1_5	word 1 bit 5 compare, first half
spare	spare_19	spare_19_oai21x1_0	OAI21x1_ASAP7_75t_L	A1=u_precheck.g_queue[1].word_q[5]$_DFF_P_/QN A2=eco_head_5 B=eco_not_both1_5 Y=eco_differ1_5	word 1 bit 5 differs from the head
spare	spare_19	spare_19_or2x2_0	OR2x2_ASAP7_75t_L	A=eco_differ0_4 B=eco_differ0_5 Y=eco_miss0_19	word 0 bits 4 and 5 miss
spare	spare_19	spare_19_or2x2_1	OR2x2_ASAP7_75t_L	A=eco_differ1_4 B=eco_differ1_5 Y=eco_miss1_19	word 1 bits 4 and 5 miss
spare	spare_15	spare_15_bufx4_0	BUFx4_ASAP7_75t_L	A=u_precheck.g_queue[0].word_q[6]$_DFF_P_/QN Y=eco_word0_6	word 0 bit 6 (inverted) to the bit 6 compare
spare	spare_15	spare_15_invx4_0	INVx4_ASAP7_75t_L	A=u_precheck.g_queue[1].word_q[6]$_DFF_P_/QN Y=eco_word1_6	word 1 bit 6 to the bit 6 compare
spare	spare_15	spare_15_invx2_0	INVx2_ASAP7_75t_L	A=u_precheck.queue_head$_DFF_P_/QN Y=eco_queue_head	queue head pointer to the valid terms
spare	spare_12	spare_12_xnor2x2_0	XNOR2x2_ASAP7_75t_L	A=eco_word0_6 B=eco_head_6 Y=eco_equal0_6	word 0 bit 6 equals the head
spare	spare_12	spare_12_xor2x2_0	XOR2x2_ASAP7_75t_L	A=eco_word1_6 B=eco_head_6 Y=eco_equal1_6	word 1 bit 6 equals the head
spare	spare_12	spare_12_invx2_0	INVx2_ASAP7_75t_L	A=eco_queue_head Y=eco_queue_head_n	queue head pointer, inverted
spare	spare_12	spare_12_oai22x1_0	OAI22x1_ASAP7_75t_L	A1=eco_count_0 A2=eco_queue_head B1=eco_count_1 B2=eco_count_1 Y=eco_valid0	word 0 valid: count[1] | (count[0] & head == 0)
spare	spare_12	spare_12_oai21x1_0	OAI21x1_ASAP7_75t_L	A1=eco_count_0 A2=eco_queue_head_n B=eco_count_1 Y=eco_valid1	word 1 valid: count[1] | (count[0] & head == 1)
spare	spare_12	spare_12_nand2x1_0	NAND2x1_ASAP7_75t_L	A=eco_valid0 B=eco_equal0_6 Y=eco_miss0_6	word 0 not valid or bit 6 differs
spare	spare_12	spare_12_nand2x1_1	NAND2x1_ASAP7_75t_L	A=eco_valid1 B=eco_equal1_6 Y=eco_miss1_6	word 1 not valid or bit 6 differs
spare	spare_14	spare_14_or3x1_0	OR3x1_ASAP7_75t_L	A=eco_miss0_15 B=eco_miss0_14 C=eco_miss0_19 Y=eco_miss0	word 0 bits 0 to 5 miss
spare	spare_19	spare_19_or3x1_0	OR3x1_ASAP7_75t_L	A=eco_miss1_15 B=eco_miss1_14 C=eco_miss1_19 Y=eco_miss1	word 1 bits 0 to 5 miss
spare	spare_14	spare_14_oai22x1_0	OAI22x1_ASAP7_75t_L	A1=eco_miss0 A2=eco_miss0_6 B1=eco_miss1 B2=eco_miss1_6 Y=eco_hold	a valid word holds the head tag
spare	spare_14	spare_14_invx4_0	INVx4_ASAP7_75t_L	A=eco_hold Y=eco_head_free	head free to the commit start
spare	spare_21	spare_21_and2x2_0	AND2x2_ASAP7_75t_L	A=_121870_/Y B=eco_head_free Y=eco_head_start	commit start of the ROB head
spare	spare_21	spare_21_and2x2_1	AND2x2_ASAP7_75t_L	A=_123709_/Y B=eco_head_free Y=eco_head_start_copy	commit start of the ROB head, for the loads of the start copy
spare	spare_21	spare_21_nand2x1_0	NAND2x1_ASAP7_75t_L	A=_121870_/Y B=eco_head_free Y=eco_head_start_n	commit start of the ROB head, inverted, for the C1 clock gate enable
move	-	u_reg_port.rdata_hold[0]$_DFF_P_	-	D=eco_id_bit0	read data bit 0 with the ID bit
move	-	_121872_	-	A=eco_head_start	load of the commit start
move	-	_123590_	-	A=eco_head_start	load of the commit start
move	-	_123591_	-	B2=eco_head_start	load of the commit start
move	-	_123597_	-	C=eco_head_start	load of the commit start
move	-	_124725_	-	B=eco_head_start	load of the commit start
move	-	rebuffer9606	-	A=eco_head_start	load of the commit start
move	-	_123710_	-	A=eco_head_start_copy	load of the commit start copy
move	-	_124697_	-	A=eco_head_start_copy	load of the commit start copy
move	-	_124750_	-	A2=eco_head_start_copy	load of the commit start copy
move	-	_121878_	-	B=eco_head_start_n	C1 clock gate enable from the inverted commit start
