[power]
sources.VDD = [
    ["met5", 11.12, 38.08], ["met5", 3060.76, 38.08],
    ["met5", 11.12, 65.28], ["met5", 3060.76, 65.28],
    ["met5", 11.12, 92.48], ["met5", 3060.76, 92.48],
    ["met5", 11.12, 119.68], ["met5", 3060.76, 119.68],
    ["met5", 11.12, 146.88], ["met5", 3060.76, 146.88],
    ["met5", 11.12, 174.08], ["met5", 3060.76, 174.08],
    ["met5", 11.12, 201.28], ["met5", 3060.76, 201.28],
    ["met5", 11.12, 228.48], ["met5", 3060.76, 228.48],
    ["met5", 11.12, 255.68], ["met5", 3060.76, 255.68],
    ["met5", 11.12, 282.88], ["met5", 3060.76, 282.88],
    ["met5", 11.12, 310.08], ["met5", 3060.76, 310.08],
    ["met5", 11.12, 337.28], ["met5", 3060.76, 337.28],
    ["met5", 11.12, 364.48], ["met5", 3060.76, 364.48],
    ["met5", 11.12, 391.68], ["met5", 3060.76, 391.68],
    ["met5", 11.12, 418.88], ["met5", 3060.76, 418.88],
    ["met5", 11.12, 446.08], ["met5", 3060.76, 446.08],
    ["met5", 11.12, 473.28], ["met5", 3060.76, 473.28],
    ["met5", 11.12, 500.48], ["met5", 3060.76, 500.48],
    ["met5", 11.12, 527.68], ["met5", 3060.76, 527.68],
    ["met5", 11.12, 554.88], ["met5", 3060.76, 554.88],
    ["met5", 11.12, 582.08], ["met5", 3060.76, 582.08],
    ["met5", 11.12, 609.28], ["met5", 3060.76, 609.28],
    ["met5", 11.12, 636.48], ["met5", 3060.76, 636.48],
    ["met5", 11.12, 663.68], ["met5", 3060.76, 663.68],
    ["met5", 11.12, 690.88], ["met5", 3060.76, 690.88],
    ["met5", 11.12, 718.08], ["met5", 3060.76, 718.08],
    ["met5", 11.12, 745.28], ["met5", 3060.76, 745.28],
    ["met5", 11.12, 772.48], ["met5", 3060.76, 772.48],
    ["met5", 11.12, 799.68], ["met5", 3060.76, 799.68],
    ["met5", 11.12, 826.88], ["met5", 3060.76, 826.88],
    ["met5", 11.12, 854.08], ["met5", 3060.76, 854.08],
    ["met5", 11.12, 881.28], ["met5", 3060.76, 881.28],
    ["met5", 11.12, 908.48], ["met5", 3060.76, 908.48],
    ["met5", 11.12, 935.68], ["met5", 3060.76, 935.68],
    ["met5", 11.12, 962.88], ["met5", 3060.76, 962.88],
    ["met5", 11.12, 990.08], ["met5", 3060.76, 990.08],
    ["met5", 11.12, 1017.28], ["met5", 3060.76, 1017.28],
    ["met5", 11.12, 1044.48], ["met5", 3060.76, 1044.48],
    ["met5", 11.12, 1071.68], ["met5", 3060.76, 1071.68],
    ["met5", 11.12, 1098.88], ["met5", 3060.76, 1098.88],
    ["met5", 11.12, 1126.08], ["met5", 3060.76, 1126.08],
    ["met5", 11.12, 1153.28], ["met5", 3060.76, 1153.28],
    ["met5", 11.12, 1180.48], ["met5", 3060.76, 1180.48],
    ["met5", 11.12, 1207.68], ["met5", 3060.76, 1207.68],
    ["met5", 11.12, 1234.88], ["met5", 3060.76, 1234.88],
    ["met5", 11.12, 1262.08], ["met5", 3060.76, 1262.08],
    ["met5", 11.12, 1289.28], ["met5", 3060.76, 1289.28],
    ["met5", 11.12, 1316.48], ["met5", 3060.76, 1316.48],
    ["met5", 11.12, 1343.68], ["met5", 3060.76, 1343.68],
    ["met5", 11.12, 1370.88], ["met5", 3060.76, 1370.88],
    ["met5", 11.12, 1398.08], ["met5", 3060.76, 1398.08],
    ["met5", 11.12, 1425.28], ["met5", 3060.76, 1425.28],
    ["met5", 11.12, 1452.48], ["met5", 3060.76, 1452.48],
    ["met5", 11.12, 1479.68], ["met5", 3060.76, 1479.68],
    ["met5", 11.12, 1506.88], ["met5", 3060.76, 1506.88],
    ["met5", 11.12, 1534.08], ["met5", 3060.76, 1534.08],
    ["met5", 11.12, 1561.28], ["met5", 3060.76, 1561.28],
    ["met5", 11.12, 1588.48], ["met5", 3060.76, 1588.48],
    ["met5", 11.12, 1615.68], ["met5", 3060.76, 1615.68],
    ["met5", 11.12, 1642.88], ["met5", 3060.76, 1642.88],
    ["met5", 11.12, 1670.08], ["met5", 3060.76, 1670.08],
    ["met5", 11.12, 1697.28], ["met5", 3060.76, 1697.28],
    ["met5", 11.12, 1724.48], ["met5", 3060.76, 1724.48],
    ["met5", 11.12, 1751.68], ["met5", 3060.76, 1751.68],
    ["met5", 11.12, 1778.88], ["met5", 3060.76, 1778.88],
    ["met5", 11.12, 1806.08], ["met5", 3060.76, 1806.08],
    ["met5", 11.12, 1833.28], ["met5", 3060.76, 1833.28],
    ["met5", 11.12, 1860.48], ["met5", 3060.76, 1860.48],
    ["met5", 11.12, 1887.68], ["met5", 3060.76, 1887.68]]
sources.VSS = [
    ["met5", 11.12, 24.48], ["met5", 3060.76, 24.48],
    ["met5", 11.12, 51.68], ["met5", 3060.76, 51.68],
    ["met5", 11.12, 78.88], ["met5", 3060.76, 78.88],
    ["met5", 11.12, 106.08], ["met5", 3060.76, 106.08],
    ["met5", 11.12, 133.28], ["met5", 3060.76, 133.28],
    ["met5", 11.12, 160.48], ["met5", 3060.76, 160.48],
    ["met5", 11.12, 187.68], ["met5", 3060.76, 187.68],
    ["met5", 11.12, 214.88], ["met5", 3060.76, 214.88],
    ["met5", 11.12, 242.08], ["met5", 3060.76, 242.08],
    ["met5", 11.12, 269.28], ["met5", 3060.76, 269.28],
    ["met5", 11.12, 296.48], ["met5", 3060.76, 296.48],
    ["met5", 11.12, 323.68], ["met5", 3060.76, 323.68],
    ["met5", 11.12, 350.88], ["met5", 3060.76, 350.88],
    ["met5", 11.12, 378.08], ["met5", 3060.76, 378.08],
    ["met5", 11.12, 405.28], ["met5", 3060.76, 405.28],
    ["met5", 11.12, 432.48], ["met5", 3060.76, 432.48],
    ["met5", 11.12, 459.68], ["met5", 3060.76, 459.68],
    ["met5", 11.12, 486.88], ["met5", 3060.76, 486.88],
    ["met5", 11.12, 514.08], ["met5", 3060.76, 514.08],
    ["met5", 11.12, 541.28], ["met5", 3060.76, 541.28],
    ["met5", 11.12, 568.48], ["met5", 3060.76, 568.48],
    ["met5", 11.12, 595.68], ["met5", 3060.76, 595.68],
    ["met5", 11.12, 622.88], ["met5", 3060.76, 622.88],
    ["met5", 11.12, 650.08], ["met5", 3060.76, 650.08],
    ["met5", 11.12, 677.28], ["met5", 3060.76, 677.28],
    ["met5", 11.12, 704.48], ["met5", 3060.76, 704.48],
    ["met5", 11.12, 731.68], ["met5", 3060.76, 731.68],
    ["met5", 11.12, 758.88], ["met5", 3060.76, 758.88],
    ["met5", 11.12, 786.08], ["met5", 3060.76, 786.08],
    ["met5", 11.12, 813.28], ["met5", 3060.76, 813.28],
    ["met5", 11.12, 840.48], ["met5", 3060.76, 840.48],
    ["met5", 11.12, 867.68], ["met5", 3060.76, 867.68],
    ["met5", 11.12, 894.88], ["met5", 3060.76, 894.88],
    ["met5", 11.12, 922.08], ["met5", 3060.76, 922.08],
    ["met5", 11.12, 949.28], ["met5", 3060.76, 949.28],
    ["met5", 11.12, 976.48], ["met5", 3060.76, 976.48],
    ["met5", 11.12, 1003.68], ["met5", 3060.76, 1003.68],
    ["met5", 11.12, 1030.88], ["met5", 3060.76, 1030.88],
    ["met5", 11.12, 1058.08], ["met5", 3060.76, 1058.08],
    ["met5", 11.12, 1085.28], ["met5", 3060.76, 1085.28],
    ["met5", 11.12, 1112.48], ["met5", 3060.76, 1112.48],
    ["met5", 11.12, 1139.68], ["met5", 3060.76, 1139.68],
    ["met5", 11.12, 1166.88], ["met5", 3060.76, 1166.88],
    ["met5", 11.12, 1194.08], ["met5", 3060.76, 1194.08],
    ["met5", 11.12, 1221.28], ["met5", 3060.76, 1221.28],
    ["met5", 11.12, 1248.48], ["met5", 3060.76, 1248.48],
    ["met5", 11.12, 1275.68], ["met5", 3060.76, 1275.68],
    ["met5", 11.12, 1302.88], ["met5", 3060.76, 1302.88],
    ["met5", 11.12, 1330.08], ["met5", 3060.76, 1330.08],
    ["met5", 11.12, 1357.28], ["met5", 3060.76, 1357.28],
    ["met5", 11.12, 1384.48], ["met5", 3060.76, 1384.48],
    ["met5", 11.12, 1411.68], ["met5", 3060.76, 1411.68],
    ["met5", 11.12, 1438.88], ["met5", 3060.76, 1438.88],
    ["met5", 11.12, 1466.08], ["met5", 3060.76, 1466.08],
    ["met5", 11.12, 1493.28], ["met5", 3060.76, 1493.28],
    ["met5", 11.12, 1520.48], ["met5", 3060.76, 1520.48],
    ["met5", 11.12, 1547.68], ["met5", 3060.76, 1547.68],
    ["met5", 11.12, 1574.88], ["met5", 3060.76, 1574.88],
    ["met5", 11.12, 1602.08], ["met5", 3060.76, 1602.08],
    ["met5", 11.12, 1629.28], ["met5", 3060.76, 1629.28],
    ["met5", 11.12, 1656.48], ["met5", 3060.76, 1656.48],
    ["met5", 11.12, 1683.68], ["met5", 3060.76, 1683.68],
    ["met5", 11.12, 1710.88], ["met5", 3060.76, 1710.88],
    ["met5", 11.12, 1738.08], ["met5", 3060.76, 1738.08],
    ["met5", 11.12, 1765.28], ["met5", 3060.76, 1765.28],
    ["met5", 11.12, 1792.48], ["met5", 3060.76, 1792.48],
    ["met5", 11.12, 1819.68], ["met5", 3060.76, 1819.68],
    ["met5", 11.12, 1846.88], ["met5", 3060.76, 1846.88],
    ["met5", 11.12, 1874.08], ["met5", 3060.76, 1874.08],
    ["met5", 11.12, 1901.28], ["met5", 3060.76, 1901.28]]
