# Sign-off of revision A of the nulling-vector engine
include = "signoff/nve.common.toml"
design = "design.json"

[files]
synth = "build/nve/synth.v"
def = "build/nve/final.def"
gds = "build/nve/final.gds"

# Supply feed points
# The chip's TopMetal2 straps cross the block's TopMetal1 straps. Each net has
# a chip strap every 150 um, VDD's from 75 um above the die's south edge and
# VSS's halfway between them, so each net is fed where its own straps cross.
# flow/power_sources.py prints these points from the routed DEF, and
# make signoff checks them against it.
[power]
sources.VDD = [
    ["TopMetal1", 28.98, 75.0], ["TopMetal1", 28.98, 225.0], ["TopMetal1", 28.98, 375.0], ["TopMetal1", 28.98, 525.0], ["TopMetal1", 28.98, 675.0], ["TopMetal1", 28.98, 825.0], ["TopMetal1", 28.98, 975.0], ["TopMetal1", 28.98, 1125.0], ["TopMetal1", 28.98, 1275.0], ["TopMetal1", 28.98, 1425.0], ["TopMetal1", 28.98, 1575.0], ["TopMetal1", 28.98, 1725.0],
    ["TopMetal1", 104.58, 75.0], ["TopMetal1", 104.58, 225.0], ["TopMetal1", 104.58, 375.0], ["TopMetal1", 104.58, 525.0], ["TopMetal1", 104.58, 675.0], ["TopMetal1", 104.58, 825.0], ["TopMetal1", 104.58, 975.0], ["TopMetal1", 104.58, 1125.0], ["TopMetal1", 104.58, 1275.0], ["TopMetal1", 104.58, 1425.0], ["TopMetal1", 104.58, 1575.0], ["TopMetal1", 104.58, 1725.0],
    ["TopMetal1", 180.18, 75.0], ["TopMetal1", 180.18, 225.0], ["TopMetal1", 180.18, 375.0], ["TopMetal1", 180.18, 525.0], ["TopMetal1", 180.18, 675.0], ["TopMetal1", 180.18, 825.0], ["TopMetal1", 180.18, 975.0], ["TopMetal1", 180.18, 1125.0], ["TopMetal1", 180.18, 1275.0], ["TopMetal1", 180.18, 1425.0], ["TopMetal1", 180.18, 1575.0], ["TopMetal1", 180.18, 1725.0],
    ["TopMetal1", 255.78, 75.0], ["TopMetal1", 255.78, 225.0], ["TopMetal1", 255.78, 375.0], ["TopMetal1", 255.78, 525.0], ["TopMetal1", 255.78, 675.0], ["TopMetal1", 255.78, 825.0], ["TopMetal1", 255.78, 975.0], ["TopMetal1", 255.78, 1125.0], ["TopMetal1", 255.78, 1275.0], ["TopMetal1", 255.78, 1425.0], ["TopMetal1", 255.78, 1575.0], ["TopMetal1", 255.78, 1725.0],
    ["TopMetal1", 331.38, 75.0], ["TopMetal1", 331.38, 225.0], ["TopMetal1", 331.38, 375.0], ["TopMetal1", 331.38, 525.0], ["TopMetal1", 331.38, 675.0], ["TopMetal1", 331.38, 825.0], ["TopMetal1", 331.38, 975.0], ["TopMetal1", 331.38, 1125.0], ["TopMetal1", 331.38, 1275.0], ["TopMetal1", 331.38, 1425.0], ["TopMetal1", 331.38, 1575.0], ["TopMetal1", 331.38, 1725.0],
    ["TopMetal1", 406.98, 75.0], ["TopMetal1", 406.98, 225.0], ["TopMetal1", 406.98, 375.0], ["TopMetal1", 406.98, 525.0], ["TopMetal1", 406.98, 675.0], ["TopMetal1", 406.98, 825.0], ["TopMetal1", 406.98, 975.0], ["TopMetal1", 406.98, 1125.0], ["TopMetal1", 406.98, 1275.0], ["TopMetal1", 406.98, 1425.0], ["TopMetal1", 406.98, 1575.0], ["TopMetal1", 406.98, 1725.0],
    ["TopMetal1", 482.58, 75.0], ["TopMetal1", 482.58, 225.0], ["TopMetal1", 482.58, 375.0], ["TopMetal1", 482.58, 525.0], ["TopMetal1", 482.58, 675.0], ["TopMetal1", 482.58, 825.0], ["TopMetal1", 482.58, 975.0], ["TopMetal1", 482.58, 1125.0], ["TopMetal1", 482.58, 1275.0], ["TopMetal1", 482.58, 1425.0], ["TopMetal1", 482.58, 1575.0], ["TopMetal1", 482.58, 1725.0],
    ["TopMetal1", 558.18, 75.0], ["TopMetal1", 558.18, 225.0], ["TopMetal1", 558.18, 375.0], ["TopMetal1", 558.18, 525.0], ["TopMetal1", 558.18, 675.0], ["TopMetal1", 558.18, 825.0], ["TopMetal1", 558.18, 975.0], ["TopMetal1", 558.18, 1125.0], ["TopMetal1", 558.18, 1275.0], ["TopMetal1", 558.18, 1425.0], ["TopMetal1", 558.18, 1575.0], ["TopMetal1", 558.18, 1725.0],
    ["TopMetal1", 633.78, 75.0], ["TopMetal1", 633.78, 225.0], ["TopMetal1", 633.78, 375.0], ["TopMetal1", 633.78, 525.0], ["TopMetal1", 633.78, 675.0], ["TopMetal1", 633.78, 825.0], ["TopMetal1", 633.78, 975.0], ["TopMetal1", 633.78, 1125.0], ["TopMetal1", 633.78, 1275.0], ["TopMetal1", 633.78, 1425.0], ["TopMetal1", 633.78, 1575.0], ["TopMetal1", 633.78, 1725.0],
    ["TopMetal1", 709.38, 75.0], ["TopMetal1", 709.38, 225.0], ["TopMetal1", 709.38, 375.0], ["TopMetal1", 709.38, 525.0], ["TopMetal1", 709.38, 675.0], ["TopMetal1", 709.38, 825.0], ["TopMetal1", 709.38, 975.0], ["TopMetal1", 709.38, 1125.0], ["TopMetal1", 709.38, 1275.0], ["TopMetal1", 709.38, 1425.0], ["TopMetal1", 709.38, 1575.0], ["TopMetal1", 709.38, 1725.0],
    ["TopMetal1", 784.98, 75.0], ["TopMetal1", 784.98, 225.0], ["TopMetal1", 784.98, 375.0], ["TopMetal1", 784.98, 525.0], ["TopMetal1", 784.98, 675.0], ["TopMetal1", 784.98, 825.0], ["TopMetal1", 784.98, 975.0], ["TopMetal1", 784.98, 1125.0], ["TopMetal1", 784.98, 1275.0], ["TopMetal1", 784.98, 1425.0], ["TopMetal1", 784.98, 1575.0], ["TopMetal1", 784.98, 1725.0],
    ["TopMetal1", 860.58, 75.0], ["TopMetal1", 860.58, 225.0], ["TopMetal1", 860.58, 375.0], ["TopMetal1", 860.58, 525.0], ["TopMetal1", 860.58, 675.0], ["TopMetal1", 860.58, 825.0], ["TopMetal1", 860.58, 975.0], ["TopMetal1", 860.58, 1125.0], ["TopMetal1", 860.58, 1275.0], ["TopMetal1", 860.58, 1425.0], ["TopMetal1", 860.58, 1575.0], ["TopMetal1", 860.58, 1725.0],
    ["TopMetal1", 936.18, 75.0], ["TopMetal1", 936.18, 225.0], ["TopMetal1", 936.18, 375.0], ["TopMetal1", 936.18, 525.0], ["TopMetal1", 936.18, 675.0], ["TopMetal1", 936.18, 825.0], ["TopMetal1", 936.18, 975.0], ["TopMetal1", 936.18, 1125.0], ["TopMetal1", 936.18, 1275.0], ["TopMetal1", 936.18, 1425.0], ["TopMetal1", 936.18, 1575.0], ["TopMetal1", 936.18, 1725.0],
    ["TopMetal1", 1011.78, 75.0], ["TopMetal1", 1011.78, 225.0], ["TopMetal1", 1011.78, 375.0], ["TopMetal1", 1011.78, 525.0], ["TopMetal1", 1011.78, 675.0], ["TopMetal1", 1011.78, 825.0], ["TopMetal1", 1011.78, 975.0], ["TopMetal1", 1011.78, 1125.0], ["TopMetal1", 1011.78, 1275.0], ["TopMetal1", 1011.78, 1425.0], ["TopMetal1", 1011.78, 1575.0], ["TopMetal1", 1011.78, 1725.0],
    ["TopMetal1", 1087.38, 75.0], ["TopMetal1", 1087.38, 225.0], ["TopMetal1", 1087.38, 375.0], ["TopMetal1", 1087.38, 525.0], ["TopMetal1", 1087.38, 675.0], ["TopMetal1", 1087.38, 825.0], ["TopMetal1", 1087.38, 975.0], ["TopMetal1", 1087.38, 1125.0], ["TopMetal1", 1087.38, 1275.0], ["TopMetal1", 1087.38, 1425.0], ["TopMetal1", 1087.38, 1575.0], ["TopMetal1", 1087.38, 1725.0],
    ["TopMetal1", 1162.98, 75.0], ["TopMetal1", 1162.98, 225.0], ["TopMetal1", 1162.98, 375.0], ["TopMetal1", 1162.98, 525.0], ["TopMetal1", 1162.98, 675.0], ["TopMetal1", 1162.98, 825.0], ["TopMetal1", 1162.98, 975.0], ["TopMetal1", 1162.98, 1125.0], ["TopMetal1", 1162.98, 1275.0], ["TopMetal1", 1162.98, 1425.0], ["TopMetal1", 1162.98, 1575.0], ["TopMetal1", 1162.98, 1725.0],
    ["TopMetal1", 1238.58, 75.0], ["TopMetal1", 1238.58, 225.0], ["TopMetal1", 1238.58, 375.0], ["TopMetal1", 1238.58, 525.0], ["TopMetal1", 1238.58, 675.0], ["TopMetal1", 1238.58, 825.0], ["TopMetal1", 1238.58, 975.0], ["TopMetal1", 1238.58, 1125.0], ["TopMetal1", 1238.58, 1275.0], ["TopMetal1", 1238.58, 1425.0], ["TopMetal1", 1238.58, 1575.0], ["TopMetal1", 1238.58, 1725.0],
    ["TopMetal1", 1314.18, 75.0], ["TopMetal1", 1314.18, 225.0], ["TopMetal1", 1314.18, 375.0], ["TopMetal1", 1314.18, 525.0], ["TopMetal1", 1314.18, 675.0], ["TopMetal1", 1314.18, 825.0], ["TopMetal1", 1314.18, 975.0], ["TopMetal1", 1314.18, 1125.0], ["TopMetal1", 1314.18, 1275.0], ["TopMetal1", 1314.18, 1425.0], ["TopMetal1", 1314.18, 1575.0], ["TopMetal1", 1314.18, 1725.0],
    ["TopMetal1", 1389.78, 75.0], ["TopMetal1", 1389.78, 225.0], ["TopMetal1", 1389.78, 375.0], ["TopMetal1", 1389.78, 525.0], ["TopMetal1", 1389.78, 675.0], ["TopMetal1", 1389.78, 825.0], ["TopMetal1", 1389.78, 975.0], ["TopMetal1", 1389.78, 1125.0], ["TopMetal1", 1389.78, 1275.0], ["TopMetal1", 1389.78, 1425.0], ["TopMetal1", 1389.78, 1575.0], ["TopMetal1", 1389.78, 1725.0],
    ["TopMetal1", 1465.38, 75.0], ["TopMetal1", 1465.38, 225.0], ["TopMetal1", 1465.38, 375.0], ["TopMetal1", 1465.38, 525.0], ["TopMetal1", 1465.38, 675.0], ["TopMetal1", 1465.38, 825.0], ["TopMetal1", 1465.38, 975.0], ["TopMetal1", 1465.38, 1125.0], ["TopMetal1", 1465.38, 1275.0], ["TopMetal1", 1465.38, 1425.0], ["TopMetal1", 1465.38, 1575.0], ["TopMetal1", 1465.38, 1725.0],
    ["TopMetal1", 1540.98, 75.0], ["TopMetal1", 1540.98, 225.0], ["TopMetal1", 1540.98, 375.0], ["TopMetal1", 1540.98, 525.0], ["TopMetal1", 1540.98, 675.0], ["TopMetal1", 1540.98, 825.0], ["TopMetal1", 1540.98, 975.0], ["TopMetal1", 1540.98, 1125.0], ["TopMetal1", 1540.98, 1275.0], ["TopMetal1", 1540.98, 1425.0], ["TopMetal1", 1540.98, 1575.0], ["TopMetal1", 1540.98, 1725.0],
    ["TopMetal1", 1616.58, 75.0], ["TopMetal1", 1616.58, 225.0], ["TopMetal1", 1616.58, 375.0], ["TopMetal1", 1616.58, 525.0], ["TopMetal1", 1616.58, 675.0], ["TopMetal1", 1616.58, 825.0], ["TopMetal1", 1616.58, 975.0], ["TopMetal1", 1616.58, 1125.0], ["TopMetal1", 1616.58, 1275.0], ["TopMetal1", 1616.58, 1425.0], ["TopMetal1", 1616.58, 1575.0], ["TopMetal1", 1616.58, 1725.0],
    ["TopMetal1", 1692.18, 75.0], ["TopMetal1", 1692.18, 225.0], ["TopMetal1", 1692.18, 375.0], ["TopMetal1", 1692.18, 525.0], ["TopMetal1", 1692.18, 675.0], ["TopMetal1", 1692.18, 825.0], ["TopMetal1", 1692.18, 975.0], ["TopMetal1", 1692.18, 1125.0], ["TopMetal1", 1692.18, 1275.0], ["TopMetal1", 1692.18, 1425.0], ["TopMetal1", 1692.18, 1575.0], ["TopMetal1", 1692.18, 1725.0],
    ["TopMetal1", 1767.78, 75.0], ["TopMetal1", 1767.78, 225.0], ["TopMetal1", 1767.78, 375.0], ["TopMetal1", 1767.78, 525.0], ["TopMetal1", 1767.78, 675.0], ["TopMetal1", 1767.78, 825.0], ["TopMetal1", 1767.78, 975.0], ["TopMetal1", 1767.78, 1125.0], ["TopMetal1", 1767.78, 1275.0], ["TopMetal1", 1767.78, 1425.0], ["TopMetal1", 1767.78, 1575.0], ["TopMetal1", 1767.78, 1725.0],
    ["TopMetal1", 1843.38, 75.0], ["TopMetal1", 1843.38, 225.0], ["TopMetal1", 1843.38, 375.0], ["TopMetal1", 1843.38, 525.0], ["TopMetal1", 1843.38, 675.0], ["TopMetal1", 1843.38, 825.0], ["TopMetal1", 1843.38, 975.0], ["TopMetal1", 1843.38, 1125.0], ["TopMetal1", 1843.38, 1275.0], ["TopMetal1", 1843.38, 1425.0], ["TopMetal1", 1843.38, 1575.0], ["TopMetal1", 1843.38, 1725.0],
    ["TopMetal1", 1918.98, 75.0], ["TopMetal1", 1918.98, 225.0], ["TopMetal1", 1918.98, 375.0], ["TopMetal1", 1918.98, 525.0], ["TopMetal1", 1918.98, 675.0], ["TopMetal1", 1918.98, 825.0], ["TopMetal1", 1918.98, 975.0], ["TopMetal1", 1918.98, 1125.0], ["TopMetal1", 1918.98, 1275.0], ["TopMetal1", 1918.98, 1425.0], ["TopMetal1", 1918.98, 1575.0], ["TopMetal1", 1918.98, 1725.0],
    ["TopMetal1", 1994.58, 75.0], ["TopMetal1", 1994.58, 225.0], ["TopMetal1", 1994.58, 375.0], ["TopMetal1", 1994.58, 525.0], ["TopMetal1", 1994.58, 675.0], ["TopMetal1", 1994.58, 825.0], ["TopMetal1", 1994.58, 975.0], ["TopMetal1", 1994.58, 1125.0], ["TopMetal1", 1994.58, 1275.0], ["TopMetal1", 1994.58, 1425.0], ["TopMetal1", 1994.58, 1575.0], ["TopMetal1", 1994.58, 1725.0],
    ["TopMetal1", 2070.18, 75.0], ["TopMetal1", 2070.18, 225.0], ["TopMetal1", 2070.18, 375.0], ["TopMetal1", 2070.18, 525.0], ["TopMetal1", 2070.18, 675.0], ["TopMetal1", 2070.18, 825.0], ["TopMetal1", 2070.18, 975.0], ["TopMetal1", 2070.18, 1125.0], ["TopMetal1", 2070.18, 1275.0], ["TopMetal1", 2070.18, 1425.0], ["TopMetal1", 2070.18, 1575.0], ["TopMetal1", 2070.18, 1725.0],
    ["TopMetal1", 2145.78, 75.0], ["TopMetal1", 2145.78, 225.0], ["TopMetal1", 2145.78, 375.0], ["TopMetal1", 2145.78, 525.0], ["TopMetal1", 2145.78, 675.0], ["TopMetal1", 2145.78, 825.0], ["TopMetal1", 2145.78, 975.0], ["TopMetal1", 2145.78, 1125.0], ["TopMetal1", 2145.78, 1275.0], ["TopMetal1", 2145.78, 1425.0], ["TopMetal1", 2145.78, 1575.0], ["TopMetal1", 2145.78, 1725.0],
    ["TopMetal1", 2221.38, 75.0], ["TopMetal1", 2221.38, 225.0], ["TopMetal1", 2221.38, 375.0], ["TopMetal1", 2221.38, 525.0], ["TopMetal1", 2221.38, 675.0], ["TopMetal1", 2221.38, 825.0], ["TopMetal1", 2221.38, 975.0], ["TopMetal1", 2221.38, 1125.0], ["TopMetal1", 2221.38, 1275.0], ["TopMetal1", 2221.38, 1425.0], ["TopMetal1", 2221.38, 1575.0], ["TopMetal1", 2221.38, 1725.0],
    ["TopMetal1", 2296.98, 75.0], ["TopMetal1", 2296.98, 225.0], ["TopMetal1", 2296.98, 375.0], ["TopMetal1", 2296.98, 525.0], ["TopMetal1", 2296.98, 675.0], ["TopMetal1", 2296.98, 825.0], ["TopMetal1", 2296.98, 975.0], ["TopMetal1", 2296.98, 1125.0], ["TopMetal1", 2296.98, 1275.0], ["TopMetal1", 2296.98, 1425.0], ["TopMetal1", 2296.98, 1575.0], ["TopMetal1", 2296.98, 1725.0],
    ["TopMetal1", 2372.58, 75.0], ["TopMetal1", 2372.58, 225.0], ["TopMetal1", 2372.58, 375.0], ["TopMetal1", 2372.58, 525.0], ["TopMetal1", 2372.58, 675.0], ["TopMetal1", 2372.58, 825.0], ["TopMetal1", 2372.58, 975.0], ["TopMetal1", 2372.58, 1125.0], ["TopMetal1", 2372.58, 1275.0], ["TopMetal1", 2372.58, 1425.0], ["TopMetal1", 2372.58, 1575.0], ["TopMetal1", 2372.58, 1725.0],
    ["TopMetal1", 2448.18, 75.0], ["TopMetal1", 2448.18, 225.0], ["TopMetal1", 2448.18, 375.0], ["TopMetal1", 2448.18, 525.0], ["TopMetal1", 2448.18, 675.0], ["TopMetal1", 2448.18, 825.0], ["TopMetal1", 2448.18, 975.0], ["TopMetal1", 2448.18, 1125.0], ["TopMetal1", 2448.18, 1275.0], ["TopMetal1", 2448.18, 1425.0], ["TopMetal1", 2448.18, 1575.0], ["TopMetal1", 2448.18, 1725.0],
    ["TopMetal1", 2523.78, 75.0], ["TopMetal1", 2523.78, 225.0], ["TopMetal1", 2523.78, 375.0], ["TopMetal1", 2523.78, 525.0], ["TopMetal1", 2523.78, 675.0], ["TopMetal1", 2523.78, 825.0], ["TopMetal1", 2523.78, 975.0], ["TopMetal1", 2523.78, 1125.0], ["TopMetal1", 2523.78, 1275.0], ["TopMetal1", 2523.78, 1425.0], ["TopMetal1", 2523.78, 1575.0], ["TopMetal1", 2523.78, 1725.0],
    ["TopMetal1", 2599.38, 75.0], ["TopMetal1", 2599.38, 225.0], ["TopMetal1", 2599.38, 375.0], ["TopMetal1", 2599.38, 525.0], ["TopMetal1", 2599.38, 675.0], ["TopMetal1", 2599.38, 825.0], ["TopMetal1", 2599.38, 975.0], ["TopMetal1", 2599.38, 1125.0], ["TopMetal1", 2599.38, 1275.0], ["TopMetal1", 2599.38, 1425.0], ["TopMetal1", 2599.38, 1575.0], ["TopMetal1", 2599.38, 1725.0],
    ["TopMetal1", 2674.98, 75.0], ["TopMetal1", 2674.98, 225.0], ["TopMetal1", 2674.98, 375.0], ["TopMetal1", 2674.98, 525.0], ["TopMetal1", 2674.98, 675.0], ["TopMetal1", 2674.98, 825.0], ["TopMetal1", 2674.98, 975.0], ["TopMetal1", 2674.98, 1125.0], ["TopMetal1", 2674.98, 1275.0], ["TopMetal1", 2674.98, 1425.0], ["TopMetal1", 2674.98, 1575.0], ["TopMetal1", 2674.98, 1725.0],
    ["TopMetal1", 2750.58, 75.0], ["TopMetal1", 2750.58, 225.0], ["TopMetal1", 2750.58, 375.0], ["TopMetal1", 2750.58, 525.0], ["TopMetal1", 2750.58, 675.0], ["TopMetal1", 2750.58, 825.0], ["TopMetal1", 2750.58, 975.0], ["TopMetal1", 2750.58, 1125.0], ["TopMetal1", 2750.58, 1275.0], ["TopMetal1", 2750.58, 1425.0], ["TopMetal1", 2750.58, 1575.0], ["TopMetal1", 2750.58, 1725.0],
]
sources.VSS = [
    ["TopMetal1", 66.78, 150.0], ["TopMetal1", 66.78, 300.0], ["TopMetal1", 66.78, 450.0], ["TopMetal1", 66.78, 600.0], ["TopMetal1", 66.78, 750.0], ["TopMetal1", 66.78, 900.0], ["TopMetal1", 66.78, 1050.0], ["TopMetal1", 66.78, 1200.0], ["TopMetal1", 66.78, 1350.0], ["TopMetal1", 66.78, 1500.0], ["TopMetal1", 66.78, 1650.0],
    ["TopMetal1", 142.38, 150.0], ["TopMetal1", 142.38, 300.0], ["TopMetal1", 142.38, 450.0], ["TopMetal1", 142.38, 600.0], ["TopMetal1", 142.38, 750.0], ["TopMetal1", 142.38, 900.0], ["TopMetal1", 142.38, 1050.0], ["TopMetal1", 142.38, 1200.0], ["TopMetal1", 142.38, 1350.0], ["TopMetal1", 142.38, 1500.0], ["TopMetal1", 142.38, 1650.0],
    ["TopMetal1", 217.98, 150.0], ["TopMetal1", 217.98, 300.0], ["TopMetal1", 217.98, 450.0], ["TopMetal1", 217.98, 600.0], ["TopMetal1", 217.98, 750.0], ["TopMetal1", 217.98, 900.0], ["TopMetal1", 217.98, 1050.0], ["TopMetal1", 217.98, 1200.0], ["TopMetal1", 217.98, 1350.0], ["TopMetal1", 217.98, 1500.0], ["TopMetal1", 217.98, 1650.0],
    ["TopMetal1", 293.58, 150.0], ["TopMetal1", 293.58, 300.0], ["TopMetal1", 293.58, 450.0], ["TopMetal1", 293.58, 600.0], ["TopMetal1", 293.58, 750.0], ["TopMetal1", 293.58, 900.0], ["TopMetal1", 293.58, 1050.0], ["TopMetal1", 293.58, 1200.0], ["TopMetal1", 293.58, 1350.0], ["TopMetal1", 293.58, 1500.0], ["TopMetal1", 293.58, 1650.0],
    ["TopMetal1", 369.18, 150.0], ["TopMetal1", 369.18, 300.0], ["TopMetal1", 369.18, 450.0], ["TopMetal1", 369.18, 600.0], ["TopMetal1", 369.18, 750.0], ["TopMetal1", 369.18, 900.0], ["TopMetal1", 369.18, 1050.0], ["TopMetal1", 369.18, 1200.0], ["TopMetal1", 369.18, 1350.0], ["TopMetal1", 369.18, 1500.0], ["TopMetal1", 369.18, 1650.0],
    ["TopMetal1", 444.78, 150.0], ["TopMetal1", 444.78, 300.0], ["TopMetal1", 444.78, 450.0], ["TopMetal1", 444.78, 600.0], ["TopMetal1", 444.78, 750.0], ["TopMetal1", 444.78, 900.0], ["TopMetal1", 444.78, 1050.0], ["TopMetal1", 444.78, 1200.0], ["TopMetal1", 444.78, 1350.0], ["TopMetal1", 444.78, 1500.0], ["TopMetal1", 444.78, 1650.0],
    ["TopMetal1", 520.38, 150.0], ["TopMetal1", 520.38, 300.0], ["TopMetal1", 520.38, 450.0], ["TopMetal1", 520.38, 600.0], ["TopMetal1", 520.38, 750.0], ["TopMetal1", 520.38, 900.0], ["TopMetal1", 520.38, 1050.0], ["TopMetal1", 520.38, 1200.0], ["TopMetal1", 520.38, 1350.0], ["TopMetal1", 520.38, 1500.0], ["TopMetal1", 520.38, 1650.0],
    ["TopMetal1", 595.98, 150.0], ["TopMetal1", 595.98, 300.0], ["TopMetal1", 595.98, 450.0], ["TopMetal1", 595.98, 600.0], ["TopMetal1", 595.98, 750.0], ["TopMetal1", 595.98, 900.0], ["TopMetal1", 595.98, 1050.0], ["TopMetal1", 595.98, 1200.0], ["TopMetal1", 595.98, 1350.0], ["TopMetal1", 595.98, 1500.0], ["TopMetal1", 595.98, 1650.0],
    ["TopMetal1", 671.58, 150.0], ["TopMetal1", 671.58, 300.0], ["TopMetal1", 671.58, 450.0], ["TopMetal1", 671.58, 600.0], ["TopMetal1", 671.58, 750.0], ["TopMetal1", 671.58, 900.0], ["TopMetal1", 671.58, 1050.0], ["TopMetal1", 671.58, 1200.0], ["TopMetal1", 671.58, 1350.0], ["TopMetal1", 671.58, 1500.0], ["TopMetal1", 671.58, 1650.0],
    ["TopMetal1", 747.18, 150.0], ["TopMetal1", 747.18, 300.0], ["TopMetal1", 747.18, 450.0], ["TopMetal1", 747.18, 600.0], ["TopMetal1", 747.18, 750.0], ["TopMetal1", 747.18, 900.0], ["TopMetal1", 747.18, 1050.0], ["TopMetal1", 747.18, 1200.0], ["TopMetal1", 747.18, 1350.0], ["TopMetal1", 747.18, 1500.0], ["TopMetal1", 747.18, 1650.0],
    ["TopMetal1", 822.78, 150.0], ["TopMetal1", 822.78, 300.0], ["TopMetal1", 822.78, 450.0], ["TopMetal1", 822.78, 600.0], ["TopMetal1", 822.78, 750.0], ["TopMetal1", 822.78, 900.0], ["TopMetal1", 822.78, 1050.0], ["TopMetal1", 822.78, 1200.0], ["TopMetal1", 822.78, 1350.0], ["TopMetal1", 822.78, 1500.0], ["TopMetal1", 822.78, 1650.0],
    ["TopMetal1", 898.38, 150.0], ["TopMetal1", 898.38, 300.0], ["TopMetal1", 898.38, 450.0], ["TopMetal1", 898.38, 600.0], ["TopMetal1", 898.38, 750.0], ["TopMetal1", 898.38, 900.0], ["TopMetal1", 898.38, 1050.0], ["TopMetal1", 898.38, 1200.0], ["TopMetal1", 898.38, 1350.0], ["TopMetal1", 898.38, 1500.0], ["TopMetal1", 898.38, 1650.0],
    ["TopMetal1", 973.98, 150.0], ["TopMetal1", 973.98, 300.0], ["TopMetal1", 973.98, 450.0], ["TopMetal1", 973.98, 600.0], ["TopMetal1", 973.98, 750.0], ["TopMetal1", 973.98, 900.0], ["TopMetal1", 973.98, 1050.0], ["TopMetal1", 973.98, 1200.0], ["TopMetal1", 973.98, 1350.0], ["TopMetal1", 973.98, 1500.0], ["TopMetal1", 973.98, 1650.0],
    ["TopMetal1", 1049.58, 150.0], ["TopMetal1", 1049.58, 300.0], ["TopMetal1", 1049.58, 450.0], ["TopMetal1", 1049.58, 600.0], ["TopMetal1", 1049.58, 750.0], ["TopMetal1", 1049.58, 900.0], ["TopMetal1", 1049.58, 1050.0], ["TopMetal1", 1049.58, 1200.0], ["TopMetal1", 1049.58, 1350.0], ["TopMetal1", 1049.58, 1500.0], ["TopMetal1", 1049.58, 1650.0],
    ["TopMetal1", 1125.18, 150.0], ["TopMetal1", 1125.18, 300.0], ["TopMetal1", 1125.18, 450.0], ["TopMetal1", 1125.18, 600.0], ["TopMetal1", 1125.18, 750.0], ["TopMetal1", 1125.18, 900.0], ["TopMetal1", 1125.18, 1050.0], ["TopMetal1", 1125.18, 1200.0], ["TopMetal1", 1125.18, 1350.0], ["TopMetal1", 1125.18, 1500.0], ["TopMetal1", 1125.18, 1650.0],
    ["TopMetal1", 1200.78, 150.0], ["TopMetal1", 1200.78, 300.0], ["TopMetal1", 1200.78, 450.0], ["TopMetal1", 1200.78, 600.0], ["TopMetal1", 1200.78, 750.0], ["TopMetal1", 1200.78, 900.0], ["TopMetal1", 1200.78, 1050.0], ["TopMetal1", 1200.78, 1200.0], ["TopMetal1", 1200.78, 1350.0], ["TopMetal1", 1200.78, 1500.0], ["TopMetal1", 1200.78, 1650.0],
    ["TopMetal1", 1276.38, 150.0], ["TopMetal1", 1276.38, 300.0], ["TopMetal1", 1276.38, 450.0], ["TopMetal1", 1276.38, 600.0], ["TopMetal1", 1276.38, 750.0], ["TopMetal1", 1276.38, 900.0], ["TopMetal1", 1276.38, 1050.0], ["TopMetal1", 1276.38, 1200.0], ["TopMetal1", 1276.38, 1350.0], ["TopMetal1", 1276.38, 1500.0], ["TopMetal1", 1276.38, 1650.0],
    ["TopMetal1", 1351.98, 150.0], ["TopMetal1", 1351.98, 300.0], ["TopMetal1", 1351.98, 450.0], ["TopMetal1", 1351.98, 600.0], ["TopMetal1", 1351.98, 750.0], ["TopMetal1", 1351.98, 900.0], ["TopMetal1", 1351.98, 1050.0], ["TopMetal1", 1351.98, 1200.0], ["TopMetal1", 1351.98, 1350.0], ["TopMetal1", 1351.98, 1500.0], ["TopMetal1", 1351.98, 1650.0],
    ["TopMetal1", 1427.58, 150.0], ["TopMetal1", 1427.58, 300.0], ["TopMetal1", 1427.58, 450.0], ["TopMetal1", 1427.58, 600.0], ["TopMetal1", 1427.58, 750.0], ["TopMetal1", 1427.58, 900.0], ["TopMetal1", 1427.58, 1050.0], ["TopMetal1", 1427.58, 1200.0], ["TopMetal1", 1427.58, 1350.0], ["TopMetal1", 1427.58, 1500.0], ["TopMetal1", 1427.58, 1650.0],
    ["TopMetal1", 1503.18, 150.0], ["TopMetal1", 1503.18, 300.0], ["TopMetal1", 1503.18, 450.0], ["TopMetal1", 1503.18, 600.0], ["TopMetal1", 1503.18, 750.0], ["TopMetal1", 1503.18, 900.0], ["TopMetal1", 1503.18, 1050.0], ["TopMetal1", 1503.18, 1200.0], ["TopMetal1", 1503.18, 1350.0], ["TopMetal1", 1503.18, 1500.0], ["TopMetal1", 1503.18, 1650.0],
    ["TopMetal1", 1578.78, 150.0], ["TopMetal1", 1578.78, 300.0], ["TopMetal1", 1578.78, 450.0], ["TopMetal1", 1578.78, 600.0], ["TopMetal1", 1578.78, 750.0], ["TopMetal1", 1578.78, 900.0], ["TopMetal1", 1578.78, 1050.0], ["TopMetal1", 1578.78, 1200.0], ["TopMetal1", 1578.78, 1350.0], ["TopMetal1", 1578.78, 1500.0], ["TopMetal1", 1578.78, 1650.0],
    ["TopMetal1", 1654.38, 150.0], ["TopMetal1", 1654.38, 300.0], ["TopMetal1", 1654.38, 450.0], ["TopMetal1", 1654.38, 600.0], ["TopMetal1", 1654.38, 750.0], ["TopMetal1", 1654.38, 900.0], ["TopMetal1", 1654.38, 1050.0], ["TopMetal1", 1654.38, 1200.0], ["TopMetal1", 1654.38, 1350.0], ["TopMetal1", 1654.38, 1500.0], ["TopMetal1", 1654.38, 1650.0],
    ["TopMetal1", 1729.98, 150.0], ["TopMetal1", 1729.98, 300.0], ["TopMetal1", 1729.98, 450.0], ["TopMetal1", 1729.98, 600.0], ["TopMetal1", 1729.98, 750.0], ["TopMetal1", 1729.98, 900.0], ["TopMetal1", 1729.98, 1050.0], ["TopMetal1", 1729.98, 1200.0], ["TopMetal1", 1729.98, 1350.0], ["TopMetal1", 1729.98, 1500.0], ["TopMetal1", 1729.98, 1650.0],
    ["TopMetal1", 1805.58, 150.0], ["TopMetal1", 1805.58, 300.0], ["TopMetal1", 1805.58, 450.0], ["TopMetal1", 1805.58, 600.0], ["TopMetal1", 1805.58, 750.0], ["TopMetal1", 1805.58, 900.0], ["TopMetal1", 1805.58, 1050.0], ["TopMetal1", 1805.58, 1200.0], ["TopMetal1", 1805.58, 1350.0], ["TopMetal1", 1805.58, 1500.0], ["TopMetal1", 1805.58, 1650.0],
    ["TopMetal1", 1881.18, 150.0], ["TopMetal1", 1881.18, 300.0], ["TopMetal1", 1881.18, 450.0], ["TopMetal1", 1881.18, 600.0], ["TopMetal1", 1881.18, 750.0], ["TopMetal1", 1881.18, 900.0], ["TopMetal1", 1881.18, 1050.0], ["TopMetal1", 1881.18, 1200.0], ["TopMetal1", 1881.18, 1350.0], ["TopMetal1", 1881.18, 1500.0], ["TopMetal1", 1881.18, 1650.0],
    ["TopMetal1", 1956.78, 150.0], ["TopMetal1", 1956.78, 300.0], ["TopMetal1", 1956.78, 450.0], ["TopMetal1", 1956.78, 600.0], ["TopMetal1", 1956.78, 750.0], ["TopMetal1", 1956.78, 900.0], ["TopMetal1", 1956.78, 1050.0], ["TopMetal1", 1956.78, 1200.0], ["TopMetal1", 1956.78, 1350.0], ["TopMetal1", 1956.78, 1500.0], ["TopMetal1", 1956.78, 1650.0],
    ["TopMetal1", 2032.38, 150.0], ["TopMetal1", 2032.38, 300.0], ["TopMetal1", 2032.38, 450.0], ["TopMetal1", 2032.38, 600.0], ["TopMetal1", 2032.38, 750.0], ["TopMetal1", 2032.38, 900.0], ["TopMetal1", 2032.38, 1050.0], ["TopMetal1", 2032.38, 1200.0], ["TopMetal1", 2032.38, 1350.0], ["TopMetal1", 2032.38, 1500.0], ["TopMetal1", 2032.38, 1650.0],
    ["TopMetal1", 2107.98, 150.0], ["TopMetal1", 2107.98, 300.0], ["TopMetal1", 2107.98, 450.0], ["TopMetal1", 2107.98, 600.0], ["TopMetal1", 2107.98, 750.0], ["TopMetal1", 2107.98, 900.0], ["TopMetal1", 2107.98, 1050.0], ["TopMetal1", 2107.98, 1200.0], ["TopMetal1", 2107.98, 1350.0], ["TopMetal1", 2107.98, 1500.0], ["TopMetal1", 2107.98, 1650.0],
    ["TopMetal1", 2183.58, 150.0], ["TopMetal1", 2183.58, 300.0], ["TopMetal1", 2183.58, 450.0], ["TopMetal1", 2183.58, 600.0], ["TopMetal1", 2183.58, 750.0], ["TopMetal1", 2183.58, 900.0], ["TopMetal1", 2183.58, 1050.0], ["TopMetal1", 2183.58, 1200.0], ["TopMetal1", 2183.58, 1350.0], ["TopMetal1", 2183.58, 1500.0], ["TopMetal1", 2183.58, 1650.0],
    ["TopMetal1", 2259.18, 150.0], ["TopMetal1", 2259.18, 300.0], ["TopMetal1", 2259.18, 450.0], ["TopMetal1", 2259.18, 600.0], ["TopMetal1", 2259.18, 750.0], ["TopMetal1", 2259.18, 900.0], ["TopMetal1", 2259.18, 1050.0], ["TopMetal1", 2259.18, 1200.0], ["TopMetal1", 2259.18, 1350.0], ["TopMetal1", 2259.18, 1500.0], ["TopMetal1", 2259.18, 1650.0],
    ["TopMetal1", 2334.78, 150.0], ["TopMetal1", 2334.78, 300.0], ["TopMetal1", 2334.78, 450.0], ["TopMetal1", 2334.78, 600.0], ["TopMetal1", 2334.78, 750.0], ["TopMetal1", 2334.78, 900.0], ["TopMetal1", 2334.78, 1050.0], ["TopMetal1", 2334.78, 1200.0], ["TopMetal1", 2334.78, 1350.0], ["TopMetal1", 2334.78, 1500.0], ["TopMetal1", 2334.78, 1650.0],
    ["TopMetal1", 2410.38, 150.0], ["TopMetal1", 2410.38, 300.0], ["TopMetal1", 2410.38, 450.0], ["TopMetal1", 2410.38, 600.0], ["TopMetal1", 2410.38, 750.0], ["TopMetal1", 2410.38, 900.0], ["TopMetal1", 2410.38, 1050.0], ["TopMetal1", 2410.38, 1200.0], ["TopMetal1", 2410.38, 1350.0], ["TopMetal1", 2410.38, 1500.0], ["TopMetal1", 2410.38, 1650.0],
    ["TopMetal1", 2485.98, 150.0], ["TopMetal1", 2485.98, 300.0], ["TopMetal1", 2485.98, 450.0], ["TopMetal1", 2485.98, 600.0], ["TopMetal1", 2485.98, 750.0], ["TopMetal1", 2485.98, 900.0], ["TopMetal1", 2485.98, 1050.0], ["TopMetal1", 2485.98, 1200.0], ["TopMetal1", 2485.98, 1350.0], ["TopMetal1", 2485.98, 1500.0], ["TopMetal1", 2485.98, 1650.0],
    ["TopMetal1", 2561.58, 150.0], ["TopMetal1", 2561.58, 300.0], ["TopMetal1", 2561.58, 450.0], ["TopMetal1", 2561.58, 600.0], ["TopMetal1", 2561.58, 750.0], ["TopMetal1", 2561.58, 900.0], ["TopMetal1", 2561.58, 1050.0], ["TopMetal1", 2561.58, 1200.0], ["TopMetal1", 2561.58, 1350.0], ["TopMetal1", 2561.58, 1500.0], ["TopMetal1", 2561.58, 1650.0],
    ["TopMetal1", 2637.18, 150.0], ["TopMetal1", 2637.18, 300.0], ["TopMetal1", 2637.18, 450.0], ["TopMetal1", 2637.18, 600.0], ["TopMetal1", 2637.18, 750.0], ["TopMetal1", 2637.18, 900.0], ["TopMetal1", 2637.18, 1050.0], ["TopMetal1", 2637.18, 1200.0], ["TopMetal1", 2637.18, 1350.0], ["TopMetal1", 2637.18, 1500.0], ["TopMetal1", 2637.18, 1650.0],
    ["TopMetal1", 2712.78, 150.0], ["TopMetal1", 2712.78, 300.0], ["TopMetal1", 2712.78, 450.0], ["TopMetal1", 2712.78, 600.0], ["TopMetal1", 2712.78, 750.0], ["TopMetal1", 2712.78, 900.0], ["TopMetal1", 2712.78, 1050.0], ["TopMetal1", 2712.78, 1200.0], ["TopMetal1", 2712.78, 1350.0], ["TopMetal1", 2712.78, 1500.0], ["TopMetal1", 2712.78, 1650.0],
]
