eco paths: 12 used spares, 12 output pins, corner slow
eco paths: worst setup through a used spare at slow 61.2 ps, a_q/QN to spare_c01_flop_0/D
eco paths: worst setup into a used spare flop at slow 61.2 ps, a_q/QN to spare_c01_flop_0/D
eco paths: worst hold through a used spare at slow 40.3 ps, spare_c01_flop_0/QN to b_q/SI
eco paths: worst hold into a used spare flop at slow 38.9 ps, c_q/QN to spare_c01_flop_0/SI
eco paths: corner slow setup 61.2 hold 38.9 ps
eco paths: block corner slow setup -15.0 hold 26.3 ps
