# mapping of the patch onto the spare cells, written by eco/spare_map.py table from the routed release
# distance: um from the spare to the register beside it, or to the mean of the release's drivers that the gate reads
item	cell	spare	cluster	distance	beside
u_result.head[55]$_DFF_P_	SDFHx1_ASAP7_75t_R	spare_c44_sdfh_1	c44	13.3	u_result.head[1]$_DFF_P_
u_result.tail[55]$_DFF_P_	SDFHx1_ASAP7_75t_R	spare_c44_sdfh_2	c44	9.1	u_result.tail[12]$_DFF_P_
_04_	NAND2x1_ASAP7_75t_R	spare_c44_nand2_1	c44	52.0	-
_06_	INVx1_ASAP7_75t_R	spare_c44_inv_1	c44	-	-
_07_	OAI22x1_ASAP7_75t_R	spare_c44_oai22_1	c44	20.7	-
_08_	INVx1_ASAP7_75t_R	spare_c44_inv_2	c44	-	-
_09_	INVx1_ASAP7_75t_R	spare_c33_inv_1	c33	-	-
