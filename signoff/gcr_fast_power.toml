# POWER
# The chip's TopMetal2 straps cross the block's TopMetal1 supply straps and land on those of their own net,
# each net every 180 um (integration notes, Supplies). The points are the output of flow/power_sources.tcl
# (make power-sources DESIGN=gcr_fast) on gcr_fast's final database.
[power]
sources.VDD = [
  ["TopMetal1", 77.88, 45.0], ["TopMetal1", 77.88, 225.0], ["TopMetal1", 77.88, 405.0], ["TopMetal1", 77.88, 585.0], ["TopMetal1", 77.88, 765.0], ["TopMetal1", 77.88, 945.0], ["TopMetal1", 77.88, 1125.0], ["TopMetal1", 77.88, 1305.0], ["TopMetal1", 77.88, 1485.0], ["TopMetal1", 77.88, 1665.0],
  ["TopMetal1", 153.48, 45.0], ["TopMetal1", 153.48, 225.0], ["TopMetal1", 153.48, 405.0], ["TopMetal1", 153.48, 585.0], ["TopMetal1", 153.48, 765.0], ["TopMetal1", 153.48, 945.0], ["TopMetal1", 153.48, 1125.0], ["TopMetal1", 153.48, 1305.0], ["TopMetal1", 153.48, 1485.0], ["TopMetal1", 153.48, 1665.0],
  ["TopMetal1", 229.08, 45.0], ["TopMetal1", 229.08, 225.0], ["TopMetal1", 229.08, 405.0], ["TopMetal1", 229.08, 585.0], ["TopMetal1", 229.08, 765.0], ["TopMetal1", 229.08, 945.0], ["TopMetal1", 229.08, 1125.0], ["TopMetal1", 229.08, 1305.0], ["TopMetal1", 229.08, 1485.0], ["TopMetal1", 229.08, 1665.0],
  ["TopMetal1", 304.68, 45.0], ["TopMetal1", 304.68, 225.0], ["TopMetal1", 304.68, 405.0], ["TopMetal1", 304.68, 585.0], ["TopMetal1", 304.68, 765.0], ["TopMetal1", 304.68, 945.0], ["TopMetal1", 304.68, 1125.0], ["TopMetal1", 304.68, 1305.0], ["TopMetal1", 304.68, 1485.0], ["TopMetal1", 304.68, 1665.0],
  ["TopMetal1", 380.28, 45.0], ["TopMetal1", 380.28, 225.0], ["TopMetal1", 380.28, 405.0], ["TopMetal1", 380.28, 585.0], ["TopMetal1", 380.28, 765.0], ["TopMetal1", 380.28, 945.0], ["TopMetal1", 380.28, 1125.0], ["TopMetal1", 380.28, 1305.0], ["TopMetal1", 380.28, 1485.0], ["TopMetal1", 380.28, 1665.0],
  ["TopMetal1", 455.88, 45.0], ["TopMetal1", 455.88, 225.0], ["TopMetal1", 455.88, 405.0], ["TopMetal1", 455.88, 585.0], ["TopMetal1", 455.88, 765.0], ["TopMetal1", 455.88, 945.0], ["TopMetal1", 455.88, 1125.0], ["TopMetal1", 455.88, 1305.0], ["TopMetal1", 455.88, 1485.0], ["TopMetal1", 455.88, 1665.0],
  ["TopMetal1", 531.48, 45.0], ["TopMetal1", 531.48, 225.0], ["TopMetal1", 531.48, 405.0], ["TopMetal1", 531.48, 585.0], ["TopMetal1", 531.48, 765.0], ["TopMetal1", 531.48, 945.0], ["TopMetal1", 531.48, 1125.0], ["TopMetal1", 531.48, 1305.0], ["TopMetal1", 531.48, 1485.0], ["TopMetal1", 531.48, 1665.0],
  ["TopMetal1", 607.08, 45.0], ["TopMetal1", 607.08, 225.0], ["TopMetal1", 607.08, 405.0], ["TopMetal1", 607.08, 585.0], ["TopMetal1", 607.08, 765.0], ["TopMetal1", 607.08, 945.0], ["TopMetal1", 607.08, 1125.0], ["TopMetal1", 607.08, 1305.0], ["TopMetal1", 607.08, 1485.0], ["TopMetal1", 607.08, 1665.0],
  ["TopMetal1", 682.68, 45.0], ["TopMetal1", 682.68, 225.0], ["TopMetal1", 682.68, 405.0], ["TopMetal1", 682.68, 585.0], ["TopMetal1", 682.68, 765.0], ["TopMetal1", 682.68, 945.0], ["TopMetal1", 682.68, 1125.0], ["TopMetal1", 682.68, 1305.0], ["TopMetal1", 682.68, 1485.0], ["TopMetal1", 682.68, 1665.0],
  ["TopMetal1", 758.28, 45.0], ["TopMetal1", 758.28, 225.0], ["TopMetal1", 758.28, 405.0], ["TopMetal1", 758.28, 585.0], ["TopMetal1", 758.28, 765.0], ["TopMetal1", 758.28, 945.0], ["TopMetal1", 758.28, 1125.0], ["TopMetal1", 758.28, 1305.0], ["TopMetal1", 758.28, 1485.0], ["TopMetal1", 758.28, 1665.0],
  ["TopMetal1", 833.88, 45.0], ["TopMetal1", 833.88, 225.0], ["TopMetal1", 833.88, 405.0], ["TopMetal1", 833.88, 585.0], ["TopMetal1", 833.88, 765.0], ["TopMetal1", 833.88, 945.0], ["TopMetal1", 833.88, 1125.0], ["TopMetal1", 833.88, 1305.0], ["TopMetal1", 833.88, 1485.0], ["TopMetal1", 833.88, 1665.0],
  ["TopMetal1", 909.48, 45.0], ["TopMetal1", 909.48, 225.0], ["TopMetal1", 909.48, 405.0], ["TopMetal1", 909.48, 585.0], ["TopMetal1", 909.48, 765.0], ["TopMetal1", 909.48, 945.0], ["TopMetal1", 909.48, 1125.0], ["TopMetal1", 909.48, 1305.0], ["TopMetal1", 909.48, 1485.0], ["TopMetal1", 909.48, 1665.0],
  ["TopMetal1", 985.08, 45.0], ["TopMetal1", 985.08, 225.0], ["TopMetal1", 985.08, 405.0], ["TopMetal1", 985.08, 585.0], ["TopMetal1", 985.08, 765.0], ["TopMetal1", 985.08, 945.0], ["TopMetal1", 985.08, 1125.0], ["TopMetal1", 985.08, 1305.0], ["TopMetal1", 985.08, 1485.0], ["TopMetal1", 985.08, 1665.0],
  ["TopMetal1", 1060.68, 45.0], ["TopMetal1", 1060.68, 225.0], ["TopMetal1", 1060.68, 405.0], ["TopMetal1", 1060.68, 585.0], ["TopMetal1", 1060.68, 765.0], ["TopMetal1", 1060.68, 945.0], ["TopMetal1", 1060.68, 1125.0], ["TopMetal1", 1060.68, 1305.0], ["TopMetal1", 1060.68, 1485.0], ["TopMetal1", 1060.68, 1665.0],
  ["TopMetal1", 1136.28, 45.0], ["TopMetal1", 1136.28, 225.0], ["TopMetal1", 1136.28, 405.0], ["TopMetal1", 1136.28, 585.0], ["TopMetal1", 1136.28, 765.0], ["TopMetal1", 1136.28, 945.0], ["TopMetal1", 1136.28, 1125.0], ["TopMetal1", 1136.28, 1305.0], ["TopMetal1", 1136.28, 1485.0], ["TopMetal1", 1136.28, 1665.0],
  ["TopMetal1", 1211.88, 45.0], ["TopMetal1", 1211.88, 225.0], ["TopMetal1", 1211.88, 405.0], ["TopMetal1", 1211.88, 585.0], ["TopMetal1", 1211.88, 765.0], ["TopMetal1", 1211.88, 945.0], ["TopMetal1", 1211.88, 1125.0], ["TopMetal1", 1211.88, 1305.0], ["TopMetal1", 1211.88, 1485.0], ["TopMetal1", 1211.88, 1665.0],
  ["TopMetal1", 1287.48, 45.0], ["TopMetal1", 1287.48, 225.0], ["TopMetal1", 1287.48, 405.0], ["TopMetal1", 1287.48, 585.0], ["TopMetal1", 1287.48, 765.0], ["TopMetal1", 1287.48, 945.0], ["TopMetal1", 1287.48, 1125.0], ["TopMetal1", 1287.48, 1305.0], ["TopMetal1", 1287.48, 1485.0], ["TopMetal1", 1287.48, 1665.0],
  ["TopMetal1", 1363.08, 45.0], ["TopMetal1", 1363.08, 225.0], ["TopMetal1", 1363.08, 405.0], ["TopMetal1", 1363.08, 585.0], ["TopMetal1", 1363.08, 765.0], ["TopMetal1", 1363.08, 945.0], ["TopMetal1", 1363.08, 1125.0], ["TopMetal1", 1363.08, 1305.0], ["TopMetal1", 1363.08, 1485.0], ["TopMetal1", 1363.08, 1665.0],
  ["TopMetal1", 1438.68, 45.0], ["TopMetal1", 1438.68, 225.0], ["TopMetal1", 1438.68, 405.0], ["TopMetal1", 1438.68, 585.0], ["TopMetal1", 1438.68, 765.0], ["TopMetal1", 1438.68, 945.0], ["TopMetal1", 1438.68, 1125.0], ["TopMetal1", 1438.68, 1305.0], ["TopMetal1", 1438.68, 1485.0], ["TopMetal1", 1438.68, 1665.0],
  ["TopMetal1", 1514.28, 45.0], ["TopMetal1", 1514.28, 225.0], ["TopMetal1", 1514.28, 405.0], ["TopMetal1", 1514.28, 585.0], ["TopMetal1", 1514.28, 765.0], ["TopMetal1", 1514.28, 945.0], ["TopMetal1", 1514.28, 1125.0], ["TopMetal1", 1514.28, 1305.0], ["TopMetal1", 1514.28, 1485.0], ["TopMetal1", 1514.28, 1665.0],
  ["TopMetal1", 1589.88, 45.0], ["TopMetal1", 1589.88, 225.0], ["TopMetal1", 1589.88, 405.0], ["TopMetal1", 1589.88, 585.0], ["TopMetal1", 1589.88, 765.0], ["TopMetal1", 1589.88, 945.0], ["TopMetal1", 1589.88, 1125.0], ["TopMetal1", 1589.88, 1305.0], ["TopMetal1", 1589.88, 1485.0], ["TopMetal1", 1589.88, 1665.0],
  ["TopMetal1", 1665.48, 45.0], ["TopMetal1", 1665.48, 225.0], ["TopMetal1", 1665.48, 405.0], ["TopMetal1", 1665.48, 585.0], ["TopMetal1", 1665.48, 765.0], ["TopMetal1", 1665.48, 945.0], ["TopMetal1", 1665.48, 1125.0], ["TopMetal1", 1665.48, 1305.0], ["TopMetal1", 1665.48, 1485.0], ["TopMetal1", 1665.48, 1665.0],
  ["TopMetal1", 1741.08, 45.0], ["TopMetal1", 1741.08, 225.0], ["TopMetal1", 1741.08, 405.0], ["TopMetal1", 1741.08, 585.0], ["TopMetal1", 1741.08, 765.0], ["TopMetal1", 1741.08, 945.0], ["TopMetal1", 1741.08, 1125.0], ["TopMetal1", 1741.08, 1305.0], ["TopMetal1", 1741.08, 1485.0], ["TopMetal1", 1741.08, 1665.0],
  ["TopMetal1", 1816.68, 45.0], ["TopMetal1", 1816.68, 225.0], ["TopMetal1", 1816.68, 405.0], ["TopMetal1", 1816.68, 585.0], ["TopMetal1", 1816.68, 765.0], ["TopMetal1", 1816.68, 945.0], ["TopMetal1", 1816.68, 1125.0], ["TopMetal1", 1816.68, 1305.0], ["TopMetal1", 1816.68, 1485.0], ["TopMetal1", 1816.68, 1665.0],
  ["TopMetal1", 1892.28, 45.0], ["TopMetal1", 1892.28, 225.0], ["TopMetal1", 1892.28, 405.0], ["TopMetal1", 1892.28, 585.0], ["TopMetal1", 1892.28, 765.0], ["TopMetal1", 1892.28, 945.0], ["TopMetal1", 1892.28, 1125.0], ["TopMetal1", 1892.28, 1305.0], ["TopMetal1", 1892.28, 1485.0], ["TopMetal1", 1892.28, 1665.0],
  ["TopMetal1", 1967.88, 45.0], ["TopMetal1", 1967.88, 225.0], ["TopMetal1", 1967.88, 405.0], ["TopMetal1", 1967.88, 585.0], ["TopMetal1", 1967.88, 765.0], ["TopMetal1", 1967.88, 945.0], ["TopMetal1", 1967.88, 1125.0], ["TopMetal1", 1967.88, 1305.0], ["TopMetal1", 1967.88, 1485.0], ["TopMetal1", 1967.88, 1665.0],
  ["TopMetal1", 2043.48, 45.0], ["TopMetal1", 2043.48, 225.0], ["TopMetal1", 2043.48, 405.0], ["TopMetal1", 2043.48, 585.0], ["TopMetal1", 2043.48, 765.0], ["TopMetal1", 2043.48, 945.0], ["TopMetal1", 2043.48, 1125.0], ["TopMetal1", 2043.48, 1305.0], ["TopMetal1", 2043.48, 1485.0], ["TopMetal1", 2043.48, 1665.0],
  ["TopMetal1", 2119.08, 45.0], ["TopMetal1", 2119.08, 225.0], ["TopMetal1", 2119.08, 405.0], ["TopMetal1", 2119.08, 585.0], ["TopMetal1", 2119.08, 765.0], ["TopMetal1", 2119.08, 945.0], ["TopMetal1", 2119.08, 1125.0], ["TopMetal1", 2119.08, 1305.0], ["TopMetal1", 2119.08, 1485.0], ["TopMetal1", 2119.08, 1665.0],
  ["TopMetal1", 2194.68, 45.0], ["TopMetal1", 2194.68, 225.0], ["TopMetal1", 2194.68, 405.0], ["TopMetal1", 2194.68, 585.0], ["TopMetal1", 2194.68, 765.0], ["TopMetal1", 2194.68, 945.0], ["TopMetal1", 2194.68, 1125.0], ["TopMetal1", 2194.68, 1305.0], ["TopMetal1", 2194.68, 1485.0], ["TopMetal1", 2194.68, 1665.0],
  ["TopMetal1", 2270.28, 45.0], ["TopMetal1", 2270.28, 225.0], ["TopMetal1", 2270.28, 405.0], ["TopMetal1", 2270.28, 585.0], ["TopMetal1", 2270.28, 765.0], ["TopMetal1", 2270.28, 945.0], ["TopMetal1", 2270.28, 1125.0], ["TopMetal1", 2270.28, 1305.0], ["TopMetal1", 2270.28, 1485.0], ["TopMetal1", 2270.28, 1665.0],
  ["TopMetal1", 2345.88, 45.0], ["TopMetal1", 2345.88, 225.0], ["TopMetal1", 2345.88, 405.0], ["TopMetal1", 2345.88, 585.0], ["TopMetal1", 2345.88, 765.0], ["TopMetal1", 2345.88, 945.0], ["TopMetal1", 2345.88, 1125.0], ["TopMetal1", 2345.88, 1305.0], ["TopMetal1", 2345.88, 1485.0], ["TopMetal1", 2345.88, 1665.0],
  ["TopMetal1", 2421.48, 45.0], ["TopMetal1", 2421.48, 225.0], ["TopMetal1", 2421.48, 405.0], ["TopMetal1", 2421.48, 585.0], ["TopMetal1", 2421.48, 765.0], ["TopMetal1", 2421.48, 945.0], ["TopMetal1", 2421.48, 1125.0], ["TopMetal1", 2421.48, 1305.0], ["TopMetal1", 2421.48, 1485.0], ["TopMetal1", 2421.48, 1665.0],
  ["TopMetal1", 2497.08, 45.0], ["TopMetal1", 2497.08, 225.0], ["TopMetal1", 2497.08, 405.0], ["TopMetal1", 2497.08, 585.0], ["TopMetal1", 2497.08, 765.0], ["TopMetal1", 2497.08, 945.0], ["TopMetal1", 2497.08, 1125.0], ["TopMetal1", 2497.08, 1305.0], ["TopMetal1", 2497.08, 1485.0], ["TopMetal1", 2497.08, 1665.0],
  ["TopMetal1", 2572.68, 45.0], ["TopMetal1", 2572.68, 225.0], ["TopMetal1", 2572.68, 405.0], ["TopMetal1", 2572.68, 585.0], ["TopMetal1", 2572.68, 765.0], ["TopMetal1", 2572.68, 945.0], ["TopMetal1", 2572.68, 1125.0], ["TopMetal1", 2572.68, 1305.0], ["TopMetal1", 2572.68, 1485.0], ["TopMetal1", 2572.68, 1665.0],
  ["TopMetal1", 2648.28, 45.0], ["TopMetal1", 2648.28, 225.0], ["TopMetal1", 2648.28, 405.0], ["TopMetal1", 2648.28, 585.0], ["TopMetal1", 2648.28, 765.0], ["TopMetal1", 2648.28, 945.0], ["TopMetal1", 2648.28, 1125.0], ["TopMetal1", 2648.28, 1305.0], ["TopMetal1", 2648.28, 1485.0], ["TopMetal1", 2648.28, 1665.0],
]
sources.VSS = [
  ["TopMetal1", 40.08, 135.0], ["TopMetal1", 40.08, 315.0], ["TopMetal1", 40.08, 495.0], ["TopMetal1", 40.08, 675.0], ["TopMetal1", 40.08, 855.0], ["TopMetal1", 40.08, 1035.0], ["TopMetal1", 40.08, 1215.0], ["TopMetal1", 40.08, 1395.0], ["TopMetal1", 40.08, 1575.0], ["TopMetal1", 40.08, 1755.0],
  ["TopMetal1", 115.68, 135.0], ["TopMetal1", 115.68, 315.0], ["TopMetal1", 115.68, 495.0], ["TopMetal1", 115.68, 675.0], ["TopMetal1", 115.68, 855.0], ["TopMetal1", 115.68, 1035.0], ["TopMetal1", 115.68, 1215.0], ["TopMetal1", 115.68, 1395.0], ["TopMetal1", 115.68, 1575.0], ["TopMetal1", 115.68, 1755.0],
  ["TopMetal1", 191.28, 135.0], ["TopMetal1", 191.28, 315.0], ["TopMetal1", 191.28, 495.0], ["TopMetal1", 191.28, 675.0], ["TopMetal1", 191.28, 855.0], ["TopMetal1", 191.28, 1035.0], ["TopMetal1", 191.28, 1215.0], ["TopMetal1", 191.28, 1395.0], ["TopMetal1", 191.28, 1575.0], ["TopMetal1", 191.28, 1755.0],
  ["TopMetal1", 266.88, 135.0], ["TopMetal1", 266.88, 315.0], ["TopMetal1", 266.88, 495.0], ["TopMetal1", 266.88, 675.0], ["TopMetal1", 266.88, 855.0], ["TopMetal1", 266.88, 1035.0], ["TopMetal1", 266.88, 1215.0], ["TopMetal1", 266.88, 1395.0], ["TopMetal1", 266.88, 1575.0], ["TopMetal1", 266.88, 1755.0],
  ["TopMetal1", 342.48, 135.0], ["TopMetal1", 342.48, 315.0], ["TopMetal1", 342.48, 495.0], ["TopMetal1", 342.48, 675.0], ["TopMetal1", 342.48, 855.0], ["TopMetal1", 342.48, 1035.0], ["TopMetal1", 342.48, 1215.0], ["TopMetal1", 342.48, 1395.0], ["TopMetal1", 342.48, 1575.0], ["TopMetal1", 342.48, 1755.0],
  ["TopMetal1", 418.08, 135.0], ["TopMetal1", 418.08, 315.0], ["TopMetal1", 418.08, 495.0], ["TopMetal1", 418.08, 675.0], ["TopMetal1", 418.08, 855.0], ["TopMetal1", 418.08, 1035.0], ["TopMetal1", 418.08, 1215.0], ["TopMetal1", 418.08, 1395.0], ["TopMetal1", 418.08, 1575.0], ["TopMetal1", 418.08, 1755.0],
  ["TopMetal1", 493.68, 135.0], ["TopMetal1", 493.68, 315.0], ["TopMetal1", 493.68, 495.0], ["TopMetal1", 493.68, 675.0], ["TopMetal1", 493.68, 855.0], ["TopMetal1", 493.68, 1035.0], ["TopMetal1", 493.68, 1215.0], ["TopMetal1", 493.68, 1395.0], ["TopMetal1", 493.68, 1575.0], ["TopMetal1", 493.68, 1755.0],
  ["TopMetal1", 569.28, 135.0], ["TopMetal1", 569.28, 315.0], ["TopMetal1", 569.28, 495.0], ["TopMetal1", 569.28, 675.0], ["TopMetal1", 569.28, 855.0], ["TopMetal1", 569.28, 1035.0], ["TopMetal1", 569.28, 1215.0], ["TopMetal1", 569.28, 1395.0], ["TopMetal1", 569.28, 1575.0], ["TopMetal1", 569.28, 1755.0],
  ["TopMetal1", 644.88, 135.0], ["TopMetal1", 644.88, 315.0], ["TopMetal1", 644.88, 495.0], ["TopMetal1", 644.88, 675.0], ["TopMetal1", 644.88, 855.0], ["TopMetal1", 644.88, 1035.0], ["TopMetal1", 644.88, 1215.0], ["TopMetal1", 644.88, 1395.0], ["TopMetal1", 644.88, 1575.0], ["TopMetal1", 644.88, 1755.0],
  ["TopMetal1", 720.48, 135.0], ["TopMetal1", 720.48, 315.0], ["TopMetal1", 720.48, 495.0], ["TopMetal1", 720.48, 675.0], ["TopMetal1", 720.48, 855.0], ["TopMetal1", 720.48, 1035.0], ["TopMetal1", 720.48, 1215.0], ["TopMetal1", 720.48, 1395.0], ["TopMetal1", 720.48, 1575.0], ["TopMetal1", 720.48, 1755.0],
  ["TopMetal1", 796.08, 135.0], ["TopMetal1", 796.08, 315.0], ["TopMetal1", 796.08, 495.0], ["TopMetal1", 796.08, 675.0], ["TopMetal1", 796.08, 855.0], ["TopMetal1", 796.08, 1035.0], ["TopMetal1", 796.08, 1215.0], ["TopMetal1", 796.08, 1395.0], ["TopMetal1", 796.08, 1575.0], ["TopMetal1", 796.08, 1755.0],
  ["TopMetal1", 871.68, 135.0], ["TopMetal1", 871.68, 315.0], ["TopMetal1", 871.68, 495.0], ["TopMetal1", 871.68, 675.0], ["TopMetal1", 871.68, 855.0], ["TopMetal1", 871.68, 1035.0], ["TopMetal1", 871.68, 1215.0], ["TopMetal1", 871.68, 1395.0], ["TopMetal1", 871.68, 1575.0], ["TopMetal1", 871.68, 1755.0],
  ["TopMetal1", 947.28, 135.0], ["TopMetal1", 947.28, 315.0], ["TopMetal1", 947.28, 495.0], ["TopMetal1", 947.28, 675.0], ["TopMetal1", 947.28, 855.0], ["TopMetal1", 947.28, 1035.0], ["TopMetal1", 947.28, 1215.0], ["TopMetal1", 947.28, 1395.0], ["TopMetal1", 947.28, 1575.0], ["TopMetal1", 947.28, 1755.0],
  ["TopMetal1", 1022.88, 135.0], ["TopMetal1", 1022.88, 315.0], ["TopMetal1", 1022.88, 495.0], ["TopMetal1", 1022.88, 675.0], ["TopMetal1", 1022.88, 855.0], ["TopMetal1", 1022.88, 1035.0], ["TopMetal1", 1022.88, 1215.0], ["TopMetal1", 1022.88, 1395.0], ["TopMetal1", 1022.88, 1575.0], ["TopMetal1", 1022.88, 1755.0],
  ["TopMetal1", 1098.48, 135.0], ["TopMetal1", 1098.48, 315.0], ["TopMetal1", 1098.48, 495.0], ["TopMetal1", 1098.48, 675.0], ["TopMetal1", 1098.48, 855.0], ["TopMetal1", 1098.48, 1035.0], ["TopMetal1", 1098.48, 1215.0], ["TopMetal1", 1098.48, 1395.0], ["TopMetal1", 1098.48, 1575.0], ["TopMetal1", 1098.48, 1755.0],
  ["TopMetal1", 1174.08, 135.0], ["TopMetal1", 1174.08, 315.0], ["TopMetal1", 1174.08, 495.0], ["TopMetal1", 1174.08, 675.0], ["TopMetal1", 1174.08, 855.0], ["TopMetal1", 1174.08, 1035.0], ["TopMetal1", 1174.08, 1215.0], ["TopMetal1", 1174.08, 1395.0], ["TopMetal1", 1174.08, 1575.0], ["TopMetal1", 1174.08, 1755.0],
  ["TopMetal1", 1249.68, 135.0], ["TopMetal1", 1249.68, 315.0], ["TopMetal1", 1249.68, 495.0], ["TopMetal1", 1249.68, 675.0], ["TopMetal1", 1249.68, 855.0], ["TopMetal1", 1249.68, 1035.0], ["TopMetal1", 1249.68, 1215.0], ["TopMetal1", 1249.68, 1395.0], ["TopMetal1", 1249.68, 1575.0], ["TopMetal1", 1249.68, 1755.0],
  ["TopMetal1", 1325.28, 135.0], ["TopMetal1", 1325.28, 315.0], ["TopMetal1", 1325.28, 495.0], ["TopMetal1", 1325.28, 675.0], ["TopMetal1", 1325.28, 855.0], ["TopMetal1", 1325.28, 1035.0], ["TopMetal1", 1325.28, 1215.0], ["TopMetal1", 1325.28, 1395.0], ["TopMetal1", 1325.28, 1575.0], ["TopMetal1", 1325.28, 1755.0],
  ["TopMetal1", 1400.88, 135.0], ["TopMetal1", 1400.88, 315.0], ["TopMetal1", 1400.88, 495.0], ["TopMetal1", 1400.88, 675.0], ["TopMetal1", 1400.88, 855.0], ["TopMetal1", 1400.88, 1035.0], ["TopMetal1", 1400.88, 1215.0], ["TopMetal1", 1400.88, 1395.0], ["TopMetal1", 1400.88, 1575.0], ["TopMetal1", 1400.88, 1755.0],
  ["TopMetal1", 1476.48, 135.0], ["TopMetal1", 1476.48, 315.0], ["TopMetal1", 1476.48, 495.0], ["TopMetal1", 1476.48, 675.0], ["TopMetal1", 1476.48, 855.0], ["TopMetal1", 1476.48, 1035.0], ["TopMetal1", 1476.48, 1215.0], ["TopMetal1", 1476.48, 1395.0], ["TopMetal1", 1476.48, 1575.0], ["TopMetal1", 1476.48, 1755.0],
  ["TopMetal1", 1552.08, 135.0], ["TopMetal1", 1552.08, 315.0], ["TopMetal1", 1552.08, 495.0], ["TopMetal1", 1552.08, 675.0], ["TopMetal1", 1552.08, 855.0], ["TopMetal1", 1552.08, 1035.0], ["TopMetal1", 1552.08, 1215.0], ["TopMetal1", 1552.08, 1395.0], ["TopMetal1", 1552.08, 1575.0], ["TopMetal1", 1552.08, 1755.0],
  ["TopMetal1", 1627.68, 135.0], ["TopMetal1", 1627.68, 315.0], ["TopMetal1", 1627.68, 495.0], ["TopMetal1", 1627.68, 675.0], ["TopMetal1", 1627.68, 855.0], ["TopMetal1", 1627.68, 1035.0], ["TopMetal1", 1627.68, 1215.0], ["TopMetal1", 1627.68, 1395.0], ["TopMetal1", 1627.68, 1575.0], ["TopMetal1", 1627.68, 1755.0],
  ["TopMetal1", 1703.28, 135.0], ["TopMetal1", 1703.28, 315.0], ["TopMetal1", 1703.28, 495.0], ["TopMetal1", 1703.28, 675.0], ["TopMetal1", 1703.28, 855.0], ["TopMetal1", 1703.28, 1035.0], ["TopMetal1", 1703.28, 1215.0], ["TopMetal1", 1703.28, 1395.0], ["TopMetal1", 1703.28, 1575.0], ["TopMetal1", 1703.28, 1755.0],
  ["TopMetal1", 1778.88, 135.0], ["TopMetal1", 1778.88, 315.0], ["TopMetal1", 1778.88, 495.0], ["TopMetal1", 1778.88, 675.0], ["TopMetal1", 1778.88, 855.0], ["TopMetal1", 1778.88, 1035.0], ["TopMetal1", 1778.88, 1215.0], ["TopMetal1", 1778.88, 1395.0], ["TopMetal1", 1778.88, 1575.0], ["TopMetal1", 1778.88, 1755.0],
  ["TopMetal1", 1854.48, 135.0], ["TopMetal1", 1854.48, 315.0], ["TopMetal1", 1854.48, 495.0], ["TopMetal1", 1854.48, 675.0], ["TopMetal1", 1854.48, 855.0], ["TopMetal1", 1854.48, 1035.0], ["TopMetal1", 1854.48, 1215.0], ["TopMetal1", 1854.48, 1395.0], ["TopMetal1", 1854.48, 1575.0], ["TopMetal1", 1854.48, 1755.0],
  ["TopMetal1", 1930.08, 135.0], ["TopMetal1", 1930.08, 315.0], ["TopMetal1", 1930.08, 495.0], ["TopMetal1", 1930.08, 675.0], ["TopMetal1", 1930.08, 855.0], ["TopMetal1", 1930.08, 1035.0], ["TopMetal1", 1930.08, 1215.0], ["TopMetal1", 1930.08, 1395.0], ["TopMetal1", 1930.08, 1575.0], ["TopMetal1", 1930.08, 1755.0],
  ["TopMetal1", 2005.68, 135.0], ["TopMetal1", 2005.68, 315.0], ["TopMetal1", 2005.68, 495.0], ["TopMetal1", 2005.68, 675.0], ["TopMetal1", 2005.68, 855.0], ["TopMetal1", 2005.68, 1035.0], ["TopMetal1", 2005.68, 1215.0], ["TopMetal1", 2005.68, 1395.0], ["TopMetal1", 2005.68, 1575.0], ["TopMetal1", 2005.68, 1755.0],
  ["TopMetal1", 2081.28, 135.0], ["TopMetal1", 2081.28, 315.0], ["TopMetal1", 2081.28, 495.0], ["TopMetal1", 2081.28, 675.0], ["TopMetal1", 2081.28, 855.0], ["TopMetal1", 2081.28, 1035.0], ["TopMetal1", 2081.28, 1215.0], ["TopMetal1", 2081.28, 1395.0], ["TopMetal1", 2081.28, 1575.0], ["TopMetal1", 2081.28, 1755.0],
  ["TopMetal1", 2156.88, 135.0], ["TopMetal1", 2156.88, 315.0], ["TopMetal1", 2156.88, 495.0], ["TopMetal1", 2156.88, 675.0], ["TopMetal1", 2156.88, 855.0], ["TopMetal1", 2156.88, 1035.0], ["TopMetal1", 2156.88, 1215.0], ["TopMetal1", 2156.88, 1395.0], ["TopMetal1", 2156.88, 1575.0], ["TopMetal1", 2156.88, 1755.0],
  ["TopMetal1", 2232.48, 135.0], ["TopMetal1", 2232.48, 315.0], ["TopMetal1", 2232.48, 495.0], ["TopMetal1", 2232.48, 675.0], ["TopMetal1", 2232.48, 855.0], ["TopMetal1", 2232.48, 1035.0], ["TopMetal1", 2232.48, 1215.0], ["TopMetal1", 2232.48, 1395.0], ["TopMetal1", 2232.48, 1575.0], ["TopMetal1", 2232.48, 1755.0],
  ["TopMetal1", 2308.08, 135.0], ["TopMetal1", 2308.08, 315.0], ["TopMetal1", 2308.08, 495.0], ["TopMetal1", 2308.08, 675.0], ["TopMetal1", 2308.08, 855.0], ["TopMetal1", 2308.08, 1035.0], ["TopMetal1", 2308.08, 1215.0], ["TopMetal1", 2308.08, 1395.0], ["TopMetal1", 2308.08, 1575.0], ["TopMetal1", 2308.08, 1755.0],
  ["TopMetal1", 2383.68, 135.0], ["TopMetal1", 2383.68, 315.0], ["TopMetal1", 2383.68, 495.0], ["TopMetal1", 2383.68, 675.0], ["TopMetal1", 2383.68, 855.0], ["TopMetal1", 2383.68, 1035.0], ["TopMetal1", 2383.68, 1215.0], ["TopMetal1", 2383.68, 1395.0], ["TopMetal1", 2383.68, 1575.0], ["TopMetal1", 2383.68, 1755.0],
  ["TopMetal1", 2459.28, 135.0], ["TopMetal1", 2459.28, 315.0], ["TopMetal1", 2459.28, 495.0], ["TopMetal1", 2459.28, 675.0], ["TopMetal1", 2459.28, 855.0], ["TopMetal1", 2459.28, 1035.0], ["TopMetal1", 2459.28, 1215.0], ["TopMetal1", 2459.28, 1395.0], ["TopMetal1", 2459.28, 1575.0], ["TopMetal1", 2459.28, 1755.0],
  ["TopMetal1", 2534.88, 135.0], ["TopMetal1", 2534.88, 315.0], ["TopMetal1", 2534.88, 495.0], ["TopMetal1", 2534.88, 675.0], ["TopMetal1", 2534.88, 855.0], ["TopMetal1", 2534.88, 1035.0], ["TopMetal1", 2534.88, 1215.0], ["TopMetal1", 2534.88, 1395.0], ["TopMetal1", 2534.88, 1575.0], ["TopMetal1", 2534.88, 1755.0],
  ["TopMetal1", 2610.48, 135.0], ["TopMetal1", 2610.48, 315.0], ["TopMetal1", 2610.48, 495.0], ["TopMetal1", 2610.48, 675.0], ["TopMetal1", 2610.48, 855.0], ["TopMetal1", 2610.48, 1035.0], ["TopMetal1", 2610.48, 1215.0], ["TopMetal1", 2610.48, 1395.0], ["TopMetal1", 2610.48, 1575.0], ["TopMetal1", 2610.48, 1755.0],
]

