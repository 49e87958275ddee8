eco paths: 12 used spares, 12 output pins, corner fast
eco paths: worst setup through a used spare at fast 402.7 ps, a_q/QN to spare_c01_flop_0/D
eco paths: worst setup into a used spare flop at fast 402.7 ps, a_q/QN to spare_c01_flop_0/D
eco paths: worst hold through a used spare at fast 17.5 ps, spare_c01_flop_0/QN to b_q/SI
eco paths: worst hold into a used spare flop at fast 7.9 ps, c_q/QN to spare_c01_flop_0/SI
eco paths: corner fast setup 402.7 hold 7.9 ps
eco paths: block corner fast setup 280.4 hold 10.8 ps
