spares: 529 of 49715 placed cells (1.06%), and2 7, aoi21 40, buf 7, flop 94, inv 87, nand2 80, nor2 80, oai21 40, or2 7, tiehi 40, tielo 40, xor2 7
spares: farthest row site from a spare flop 23.27 um at (129.8, 1.1), limit 30.0 um
spares: 116 used by a change, aoi21 14, flop 15, inv 32, nand2 24, nor2 23, oai21 6, xor2 2, 413 free
spares: farthest row site from a free spare flop 37.95 um at (288.4, 85.3)
spare check: PASS
