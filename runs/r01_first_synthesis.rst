r01: first synthesis and the choice of N
========================================

The first synthesis of the whole RTL at N = 4 (SS Liberty, LVT cells, flops
limited to DFFHQN so that every one has a scan twin, clock gates inferred on
enable registers) gave 44,889 cells, 10,362 of them registers, and 6,552 um2
of standard cells beside the eight SRAMs (11,236 um2). The scan swap adds about
755 um2. The tool's layout estimate met 937.5 ps with 7 ps to spare. Its plain
timing report (ideal clocks, fanout wires, no repair) read -70.9 ps, worst in
the normalization's multiplier pipeline.

Synthesized one module at a time, the array took 18,577 cells, the
normalization 12,404, the drain 8,147 (with its two SRAMs), the parameter
input 2,109, the gather 679, the pixel input 408 and the sequencer 213. The
drain and normalization are larger than the plan's estimate (5,000 and 6,000),
mostly in the four lanes' multipliers.

N is set to 4. Placement with scan, taps, port buffers and repair brought the
design to about 51,700 cells (r03). One more column adds about 8,500 cells,
which would give about 60,000, further from the specification's 50,000.
