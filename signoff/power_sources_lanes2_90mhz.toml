[power]
sources.VDD = [
    ["met5", 11.12, 38.08], ["met5", 3056.62, 38.08],
    ["met5", 11.12, 65.28], ["met5", 3056.62, 65.28],
    ["met5", 11.12, 92.48], ["met5", 3056.62, 92.48],
    ["met5", 11.12, 119.68], ["met5", 3056.62, 119.68],
    ["met5", 11.12, 146.88], ["met5", 3056.62, 146.88],
    ["met5", 11.12, 174.08], ["met5", 3056.62, 174.08],
    ["met5", 11.12, 201.28], ["met5", 3056.62, 201.28],
    ["met5", 11.12, 228.48], ["met5", 3056.62, 228.48],
    ["met5", 11.12, 255.68], ["met5", 3056.62, 255.68],
    ["met5", 11.12, 282.88], ["met5", 3056.62, 282.88],
    ["met5", 11.12, 310.08], ["met5", 3056.62, 310.08],
    ["met5", 11.12, 337.28], ["met5", 3056.62, 337.28],
    ["met5", 11.12, 364.48], ["met5", 3056.62, 364.48],
    ["met5", 11.12, 391.68], ["met5", 3056.62, 391.68],
    ["met5", 11.12, 418.88], ["met5", 3056.62, 418.88],
    ["met5", 11.12, 446.08], ["met5", 3056.62, 446.08],
    ["met5", 11.12, 473.28], ["met5", 3056.62, 473.28],
    ["met5", 11.12, 500.48], ["met5", 3056.62, 500.48],
    ["met5", 11.12, 527.68], ["met5", 3056.62, 527.68],
    ["met5", 11.12, 554.88], ["met5", 3056.62, 554.88],
    ["met5", 11.12, 582.08], ["met5", 3056.62, 582.08],
    ["met5", 11.12, 609.28], ["met5", 3056.62, 609.28],
    ["met5", 11.12, 636.48], ["met5", 3056.62, 636.48],
    ["met5", 11.12, 663.68], ["met5", 3056.62, 663.68],
    ["met5", 11.12, 690.88], ["met5", 3056.62, 690.88],
    ["met5", 11.12, 718.08], ["met5", 3056.62, 718.08],
    ["met5", 11.12, 745.28], ["met5", 3056.62, 745.28],
    ["met5", 11.12, 772.48], ["met5", 3056.62, 772.48],
    ["met5", 11.12, 799.68], ["met5", 3056.62, 799.68],
    ["met5", 11.12, 826.88], ["met5", 3056.62, 826.88],
    ["met5", 11.12, 854.08], ["met5", 3056.62, 854.08],
    ["met5", 11.12, 881.28], ["met5", 3056.62, 881.28],
    ["met5", 11.12, 908.48], ["met5", 3056.62, 908.48],
    ["met5", 11.12, 935.68], ["met5", 3056.62, 935.68],
    ["met5", 11.12, 962.88], ["met5", 3056.62, 962.88],
    ["met5", 11.12, 990.08], ["met5", 3056.62, 990.08],
    ["met5", 11.12, 1017.28], ["met5", 3056.62, 1017.28],
    ["met5", 11.12, 1044.48], ["met5", 3056.62, 1044.48],
    ["met5", 11.12, 1071.68], ["met5", 3056.62, 1071.68],
    ["met5", 11.12, 1098.88], ["met5", 3056.62, 1098.88],
    ["met5", 11.12, 1126.08], ["met5", 3056.62, 1126.08],
    ["met5", 11.12, 1153.28], ["met5", 3056.62, 1153.28],
    ["met5", 11.12, 1180.48], ["met5", 3056.62, 1180.48],
    ["met5", 11.12, 1207.68], ["met5", 3056.62, 1207.68],
    ["met5", 11.12, 1234.88], ["met5", 3056.62, 1234.88],
    ["met5", 11.12, 1262.08], ["met5", 3056.62, 1262.08],
    ["met5", 11.12, 1289.28], ["met5", 3056.62, 1289.28],
    ["met5", 11.12, 1316.48], ["met5", 3056.62, 1316.48],
    ["met5", 11.12, 1343.68], ["met5", 3056.62, 1343.68],
    ["met5", 11.12, 1370.88], ["met5", 3056.62, 1370.88],
    ["met5", 11.12, 1398.08], ["met5", 3056.62, 1398.08],
    ["met5", 11.12, 1425.28], ["met5", 3056.62, 1425.28],
    ["met5", 11.12, 1452.48], ["met5", 3056.62, 1452.48],
    ["met5", 11.12, 1479.68], ["met5", 3056.62, 1479.68],
    ["met5", 11.12, 1506.88], ["met5", 3056.62, 1506.88],
    ["met5", 11.12, 1534.08], ["met5", 3056.62, 1534.08],
    ["met5", 11.12, 1561.28], ["met5", 3056.62, 1561.28],
    ["met5", 11.12, 1588.48], ["met5", 3056.62, 1588.48],
    ["met5", 11.12, 1615.68], ["met5", 3056.62, 1615.68],
    ["met5", 11.12, 1642.88], ["met5", 3056.62, 1642.88],
    ["met5", 11.12, 1670.08], ["met5", 3056.62, 1670.08],
    ["met5", 11.12, 1697.28], ["met5", 3056.62, 1697.28],
    ["met5", 11.12, 1724.48], ["met5", 3056.62, 1724.48],
    ["met5", 11.12, 1751.68], ["met5", 3056.62, 1751.68],
    ["met5", 11.12, 1778.88], ["met5", 3056.62, 1778.88],
    ["met5", 11.12, 1806.08], ["met5", 3056.62, 1806.08],
    ["met5", 11.12, 1833.28], ["met5", 3056.62, 1833.28],
    ["met5", 11.12, 1860.48], ["met5", 3056.62, 1860.48],
    ["met5", 11.12, 1887.68], ["met5", 3056.62, 1887.68]]
sources.VSS = [
    ["met5", 11.12, 24.48], ["met5", 3056.62, 24.48],
    ["met5", 11.12, 51.68], ["met5", 3056.62, 51.68],
    ["met5", 11.12, 78.88], ["met5", 3056.62, 78.88],
    ["met5", 11.12, 106.08], ["met5", 3056.62, 106.08],
    ["met5", 11.12, 133.28], ["met5", 3056.62, 133.28],
    ["met5", 11.12, 160.48], ["met5", 3056.62, 160.48],
    ["met5", 11.12, 187.68], ["met5", 3056.62, 187.68],
    ["met5", 11.12, 214.88], ["met5", 3056.62, 214.88],
    ["met5", 11.12, 242.08], ["met5", 3056.62, 242.08],
    ["met5", 11.12, 269.28], ["met5", 3056.62, 269.28],
    ["met5", 11.12, 296.48], ["met5", 3056.62, 296.48],
    ["met5", 11.12, 323.68], ["met5", 3056.62, 323.68],
    ["met5", 11.12, 350.88], ["met5", 3056.62, 350.88],
    ["met5", 11.12, 378.08], ["met5", 3056.62, 378.08],
    ["met5", 11.12, 405.28], ["met5", 3056.62, 405.28],
    ["met5", 11.12, 432.48], ["met5", 3056.62, 432.48],
    ["met5", 11.12, 459.68], ["met5", 3056.62, 459.68],
    ["met5", 11.12, 486.88], ["met5", 3056.62, 486.88],
    ["met5", 11.12, 514.08], ["met5", 3056.62, 514.08],
    ["met5", 11.12, 541.28], ["met5", 3056.62, 541.28],
    ["met5", 11.12, 568.48], ["met5", 3056.62, 568.48],
    ["met5", 11.12, 595.68], ["met5", 3056.62, 595.68],
    ["met5", 11.12, 622.88], ["met5", 3056.62, 622.88],
    ["met5", 11.12, 650.08], ["met5", 3056.62, 650.08],
    ["met5", 11.12, 677.28], ["met5", 3056.62, 677.28],
    ["met5", 11.12, 704.48], ["met5", 3056.62, 704.48],
    ["met5", 11.12, 731.68], ["met5", 3056.62, 731.68],
    ["met5", 11.12, 758.88], ["met5", 3056.62, 758.88],
    ["met5", 11.12, 786.08], ["met5", 3056.62, 786.08],
    ["met5", 11.12, 813.28], ["met5", 3056.62, 813.28],
    ["met5", 11.12, 840.48], ["met5", 3056.62, 840.48],
    ["met5", 11.12, 867.68], ["met5", 3056.62, 867.68],
    ["met5", 11.12, 894.88], ["met5", 3056.62, 894.88],
    ["met5", 11.12, 922.08], ["met5", 3056.62, 922.08],
    ["met5", 11.12, 949.28], ["met5", 3056.62, 949.28],
    ["met5", 11.12, 976.48], ["met5", 3056.62, 976.48],
    ["met5", 11.12, 1003.68], ["met5", 3056.62, 1003.68],
    ["met5", 11.12, 1030.88], ["met5", 3056.62, 1030.88],
    ["met5", 11.12, 1058.08], ["met5", 3056.62, 1058.08],
    ["met5", 11.12, 1085.28], ["met5", 3056.62, 1085.28],
    ["met5", 11.12, 1112.48], ["met5", 3056.62, 1112.48],
    ["met5", 11.12, 1139.68], ["met5", 3056.62, 1139.68],
    ["met5", 11.12, 1166.88], ["met5", 3056.62, 1166.88],
    ["met5", 11.12, 1194.08], ["met5", 3056.62, 1194.08],
    ["met5", 11.12, 1221.28], ["met5", 3056.62, 1221.28],
    ["met5", 11.12, 1248.48], ["met5", 3056.62, 1248.48],
    ["met5", 11.12, 1275.68], ["met5", 3056.62, 1275.68],
    ["met5", 11.12, 1302.88], ["met5", 3056.62, 1302.88],
    ["met5", 11.12, 1330.08], ["met5", 3056.62, 1330.08],
    ["met5", 11.12, 1357.28], ["met5", 3056.62, 1357.28],
    ["met5", 11.12, 1384.48], ["met5", 3056.62, 1384.48],
    ["met5", 11.12, 1411.68], ["met5", 3056.62, 1411.68],
    ["met5", 11.12, 1438.88], ["met5", 3056.62, 1438.88],
    ["met5", 11.12, 1466.08], ["met5", 3056.62, 1466.08],
    ["met5", 11.12, 1493.28], ["met5", 3056.62, 1493.28],
    ["met5", 11.12, 1520.48], ["met5", 3056.62, 1520.48],
    ["met5", 11.12, 1547.68], ["met5", 3056.62, 1547.68],
    ["met5", 11.12, 1574.88], ["met5", 3056.62, 1574.88],
    ["met5", 11.12, 1602.08], ["met5", 3056.62, 1602.08],
    ["met5", 11.12, 1629.28], ["met5", 3056.62, 1629.28],
    ["met5", 11.12, 1656.48], ["met5", 3056.62, 1656.48],
    ["met5", 11.12, 1683.68], ["met5", 3056.62, 1683.68],
    ["met5", 11.12, 1710.88], ["met5", 3056.62, 1710.88],
    ["met5", 11.12, 1738.08], ["met5", 3056.62, 1738.08],
    ["met5", 11.12, 1765.28], ["met5", 3056.62, 1765.28],
    ["met5", 11.12, 1792.48], ["met5", 3056.62, 1792.48],
    ["met5", 11.12, 1819.68], ["met5", 3056.62, 1819.68],
    ["met5", 11.12, 1846.88], ["met5", 3056.62, 1846.88],
    ["met5", 11.12, 1874.08], ["met5", 3056.62, 1874.08],
    ["met5", 11.12, 1901.28], ["met5", 3056.62, 1901.28]]
