include = "signoff/cluster_repair_base.toml"
name = "cluster_repair"
design = "designs/cluster_repair.json"

[files]
synth = "build/cluster_repair/synth.v"
def = "build/cluster_repair/$stage.def"
gds = "build/cluster_repair/6_final.gds"

# feed points of the bumps one 50 um step away, where every bump has the other net: VSS at the die's south-west
# bump; release 2.0's bump map, which flow/cluster/bumps.tcl gives again with BUMP_PHASE=1
[power]
sources.VDD = [["M9", 72.900, 7.300], ["M9", 62.100, 7.300], ["M9", 170.100, 7.300], ["M9", 159.300, 7.300],
               ["M9", 267.300, 7.300], ["M9", 18.900, 53.840], ["M9", 8.100, 53.840], ["M9", 116.100, 53.840],
               ["M9", 213.300, 53.840], ["M9", 321.300, 53.840], ["M9", 310.500, 53.840], ["M9", 72.900, 103.840],
               ["M9", 62.100, 103.840], ["M9", 170.100, 103.840], ["M9", 159.300, 103.840], ["M9", 267.300, 103.840],
               ["M9", 18.900, 149.300], ["M9", 8.100, 149.300], ["M9", 116.100, 149.300], ["M9", 213.300, 149.300],
               ["M9", 321.300, 149.300], ["M9", 310.500, 149.300]]
sources.VSS = [["M9", 13.500, 3.840], ["M9", 121.500, 3.840], ["M9", 110.700, 3.840], ["M9", 218.700, 3.840],
               ["M9", 207.900, 3.840], ["M9", 315.900, 3.840], ["M9", 67.500, 53.840], ["M9", 164.700, 53.840],
               ["M9", 272.700, 53.840], ["M9", 261.900, 53.840], ["M9", 13.500, 103.840], ["M9", 121.500, 103.840],
               ["M9", 110.700, 103.840], ["M9", 218.700, 103.840], ["M9", 207.900, 103.840], ["M9", 315.900, 103.840],
               ["M9", 67.500, 153.840], ["M9", 164.700, 153.840], ["M9", 272.700, 153.840], ["M9", 261.900, 153.840]]
