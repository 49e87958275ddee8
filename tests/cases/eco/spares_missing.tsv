# instance	master	kind	cluster	x_um	y_um	orient
spare_c00_tielo_0	TIELOx1_ASAP7_75t_L	tielo	c00	2.160	2.160	N
spare_c00_flop_0	SDFHx1_ASAP7_75t_L	flop	c00	2.160	2.430	FS
spare_c00_inv_0	INVx1_ASAP7_75t_L	inv	c00	3.240	2.160	N
spare_c00_inv_1	INVx1_ASAP7_75t_L	inv	c00	3.456	2.160	N
spare_c00_inv_2	INVx1_ASAP7_75t_L	inv	c00	3.672	2.160	N
spare_c00_nand2_0	NAND2x1_ASAP7_75t_L	nand2	c00	3.240	2.430	FS
spare_c00_nand2_1	NAND2x1_ASAP7_75t_L	nand2	c00	3.888	2.430	FS
spare_c00_nor2_0	NOR2x1_ASAP7_75t_L	nor2	c00	3.564	2.430	FS
spare_c00_nor2_1	NOR2x1_ASAP7_75t_L	nor2	c00	4.212	2.430	FS
spare_c00_aoi21_0	AOI21x1_ASAP7_75t_L	aoi21	c00	3.240	2.700	N
spare_c00_oai21_0	OAI21x1_ASAP7_75t_L	oai21	c00	3.672	2.700	N
spare_c00_nand2_9	NAND2x1_ASAP7_75t_L	nand2	c00	4.536	2.430	FS
