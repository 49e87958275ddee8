cells by kind: flop 3, inv 2, inv_fast 1, nand2 4, nor2_fast 1, oai21 1
eco patch: PASS
