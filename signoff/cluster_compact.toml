include = "signoff/cluster_compact_base.toml"
name = "cluster_compact"

# feed points of the bumps as placed: VDD at the die's south-west bump, 7 x 4 from (14.97, 3.84) um, each on the M9
# straps of its net under its 16 um pad; written by flow/cluster/bumps.tcl from the floorplan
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
