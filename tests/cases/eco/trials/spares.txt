spares: 529 of 48252 placed cells (1.10%), and2 7, aoi21 51, buf 7, buf_fast 11, flop 105, inv 76, inv_fast 11, nand2 69, nand2_fast 11, nor2 69, nor2_fast 11, oai21 18, or2 7, tiehi 7, tielo 51, xor2 18
spares: farthest row site from a spare flop 23.27 um at (129.8, 1.1), limit 30.0 um
spares: 2 used by a change, inv_fast 1, nand2 1, 527 free
spares: farthest row site from a free spare flop 23.27 um at (129.8, 1.1)
spare check: PASS
