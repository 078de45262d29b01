include = "signoff/cluster_repair_base.toml"
name = "cluster_repair"
design = "designs/cluster_repair.json"

[files]
synth = "build/cluster_repair/synth.v"
def = "build/cluster_repair/$stage.def"
gds = "build/cluster_repair/6_final.gds"

# ports and the order of the pins along each edge as in release 2.1's cluster
[frozen]
start = "build/cluster_spares/6_final.def"
keep = ["ports", "pin_order"]
reason = "the repaired cluster takes the place of release 1.3's, 2.0's and 2.1's in the SoC, whose wiring reaches the same ports in the same order along each edge; placement and trees are laid out again"

# feed points of the bumps as placed: VDD at the die's south-west bump, 7 x 4 from (14.97, 3.84) um, each on the M9
# straps of its net under its 16 um pad; release 2.0's bump map, which flow/cluster/bumps.tcl gives again from the
# floorplan
[power]
sources.VDD = [["M9", 18.900, 7.300], ["M9", 8.100, 7.300], ["M9", 116.100, 7.300], ["M9", 213.300, 7.300],
               ["M9", 321.300, 7.300], ["M9", 310.500, 7.300], ["M9", 72.900, 53.840], ["M9", 62.100, 53.840],
               ["M9", 170.100, 53.840], ["M9", 159.300, 53.840], ["M9", 267.300, 53.840], ["M9", 18.900, 103.840],
               ["M9", 8.100, 103.840], ["M9", 116.100, 103.840], ["M9", 213.300, 103.840], ["M9", 321.300, 103.840],
               ["M9", 310.500, 103.840], ["M9", 72.900, 149.300], ["M9", 62.100, 149.300], ["M9", 170.100, 149.300],
               ["M9", 159.300, 149.300], ["M9", 267.300, 149.300]]
sources.VSS = [["M9", 67.500, 3.840], ["M9", 164.700, 3.840], ["M9", 272.700, 3.840], ["M9", 261.900, 3.840],
               ["M9", 13.500, 53.840], ["M9", 121.500, 53.840], ["M9", 110.700, 53.840], ["M9", 218.700, 53.840],
               ["M9", 207.900, 53.840], ["M9", 315.900, 53.840], ["M9", 67.500, 103.840], ["M9", 164.700, 103.840],
               ["M9", 272.700, 103.840], ["M9", 261.900, 103.840], ["M9", 13.500, 153.840], ["M9", 121.500, 153.840],
               ["M9", 110.700, 153.840], ["M9", 218.700, 153.840], ["M9", 207.900, 153.840], ["M9", 315.900, 153.840]]

# The cluster's bench, which is locked, captures only after shifting and judges no output of a capture; this bench
# checks the capture pulses at ring_out. Sign-off counts it for coverage and mutants, though not at a release.
[[extra_bench]]
top = "cgra_capture_tb"
files = ["tests/capture_tb.sv"]
plusargs = ["+test=capture"]
timescale = "1ns/1ps"
