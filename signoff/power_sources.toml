[power]
sources.VDD = [
    ["met5", 11.12, 38.08], ["met5", 3006.94, 38.08],
    ["met5", 11.12, 65.28], ["met5", 3006.94, 65.28],
    ["met5", 11.12, 92.48], ["met5", 3006.94, 92.48],
    ["met5", 11.12, 119.68], ["met5", 3006.94, 119.68],
    ["met5", 11.12, 146.88], ["met5", 3006.94, 146.88],
    ["met5", 11.12, 174.08], ["met5", 3006.94, 174.08],
    ["met5", 11.12, 201.28], ["met5", 3006.94, 201.28],
    ["met5", 11.12, 228.48], ["met5", 3006.94, 228.48],
    ["met5", 11.12, 255.68], ["met5", 3006.94, 255.68],
    ["met5", 11.12, 282.88], ["met5", 3006.94, 282.88],
    ["met5", 11.12, 310.08], ["met5", 3006.94, 310.08],
    ["met5", 11.12, 337.28], ["met5", 3006.94, 337.28],
    ["met5", 11.12, 364.48], ["met5", 3006.94, 364.48],
    ["met5", 11.12, 391.68], ["met5", 3006.94, 391.68],
    ["met5", 11.12, 418.88], ["met5", 3006.94, 418.88],
    ["met5", 11.12, 446.08], ["met5", 3006.94, 446.08],
    ["met5", 11.12, 473.28], ["met5", 3006.94, 473.28],
    ["met5", 11.12, 500.48], ["met5", 3006.94, 500.48],
    ["met5", 11.12, 527.68], ["met5", 3006.94, 527.68],
    ["met5", 11.12, 554.88], ["met5", 3006.94, 554.88],
    ["met5", 11.12, 582.08], ["met5", 3006.94, 582.08],
    ["met5", 11.12, 609.28], ["met5", 3006.94, 609.28],
    ["met5", 11.12, 636.48], ["met5", 3006.94, 636.48],
    ["met5", 11.12, 663.68], ["met5", 3006.94, 663.68],
    ["met5", 11.12, 690.88], ["met5", 3006.94, 690.88],
    ["met5", 11.12, 718.08], ["met5", 3006.94, 718.08],
    ["met5", 11.12, 745.28], ["met5", 3006.94, 745.28],
    ["met5", 11.12, 772.48], ["met5", 3006.94, 772.48],
    ["met5", 11.12, 799.68], ["met5", 3006.94, 799.68],
    ["met5", 11.12, 826.88], ["met5", 3006.94, 826.88],
    ["met5", 11.12, 854.08], ["met5", 3006.94, 854.08],
    ["met5", 11.12, 881.28], ["met5", 3006.94, 881.28],
    ["met5", 11.12, 908.48], ["met5", 3006.94, 908.48],
    ["met5", 11.12, 935.68], ["met5", 3006.94, 935.68],
    ["met5", 11.12, 962.88], ["met5", 3006.94, 962.88],
    ["met5", 11.12, 990.08], ["met5", 3006.94, 990.08],
    ["met5", 11.12, 1017.28], ["met5", 3006.94, 1017.28],
    ["met5", 11.12, 1044.48], ["met5", 3006.94, 1044.48],
    ["met5", 11.12, 1071.68], ["met5", 3006.94, 1071.68],
    ["met5", 11.12, 1098.88], ["met5", 3006.94, 1098.88],
    ["met5", 11.12, 1126.08], ["met5", 3006.94, 1126.08],
    ["met5", 11.12, 1153.28], ["met5", 3006.94, 1153.28],
    ["met5", 11.12, 1180.48], ["met5", 3006.94, 1180.48],
    ["met5", 11.12, 1207.68], ["met5", 3006.94, 1207.68],
    ["met5", 11.12, 1234.88], ["met5", 3006.94, 1234.88],
    ["met5", 11.12, 1262.08], ["met5", 3006.94, 1262.08],
    ["met5", 11.12, 1289.28], ["met5", 3006.94, 1289.28],
    ["met5", 11.12, 1316.48], ["met5", 3006.94, 1316.48],
    ["met5", 11.12, 1343.68], ["met5", 3006.94, 1343.68],
    ["met5", 11.12, 1370.88], ["met5", 3006.94, 1370.88],
    ["met5", 11.12, 1398.08], ["met5", 3006.94, 1398.08],
    ["met5", 11.12, 1425.28], ["met5", 3006.94, 1425.28],
    ["met5", 11.12, 1452.48], ["met5", 3006.94, 1452.48],
    ["met5", 11.12, 1479.68], ["met5", 3006.94, 1479.68],
    ["met5", 11.12, 1506.88], ["met5", 3006.94, 1506.88],
    ["met5", 11.12, 1534.08], ["met5", 3006.94, 1534.08],
    ["met5", 11.12, 1561.28], ["met5", 3006.94, 1561.28],
    ["met5", 11.12, 1588.48], ["met5", 3006.94, 1588.48],
    ["met5", 11.12, 1615.68], ["met5", 3006.94, 1615.68],
    ["met5", 11.12, 1642.88], ["met5", 3006.94, 1642.88],
    ["met5", 11.12, 1670.08], ["met5", 3006.94, 1670.08],
    ["met5", 11.12, 1697.28], ["met5", 3006.94, 1697.28],
    ["met5", 11.12, 1724.48], ["met5", 3006.94, 1724.48],
    ["met5", 11.12, 1751.68], ["met5", 3006.94, 1751.68],
    ["met5", 11.12, 1778.88], ["met5", 3006.94, 1778.88],
    ["met5", 11.12, 1806.08], ["met5", 3006.94, 1806.08],
    ["met5", 11.12, 1833.28], ["met5", 3006.94, 1833.28],
    ["met5", 11.12, 1860.48], ["met5", 3006.94, 1860.48]]
sources.VSS = [
    ["met5", 11.12, 24.48], ["met5", 3006.94, 24.48],
    ["met5", 11.12, 51.68], ["met5", 3006.94, 51.68],
    ["met5", 11.12, 78.88], ["met5", 3006.94, 78.88],
    ["met5", 11.12, 106.08], ["met5", 3006.94, 106.08],
    ["met5", 11.12, 133.28], ["met5", 3006.94, 133.28],
    ["met5", 11.12, 160.48], ["met5", 3006.94, 160.48],
    ["met5", 11.12, 187.68], ["met5", 3006.94, 187.68],
    ["met5", 11.12, 214.88], ["met5", 3006.94, 214.88],
    ["met5", 11.12, 242.08], ["met5", 3006.94, 242.08],
    ["met5", 11.12, 269.28], ["met5", 3006.94, 269.28],
    ["met5", 11.12, 296.48], ["met5", 3006.94, 296.48],
    ["met5", 11.12, 323.68], ["met5", 3006.94, 323.68],
    ["met5", 11.12, 350.88], ["met5", 3006.94, 350.88],
    ["met5", 11.12, 378.08], ["met5", 3006.94, 378.08],
    ["met5", 11.12, 405.28], ["met5", 3006.94, 405.28],
    ["met5", 11.12, 432.48], ["met5", 3006.94, 432.48],
    ["met5", 11.12, 459.68], ["met5", 3006.94, 459.68],
    ["met5", 11.12, 486.88], ["met5", 3006.94, 486.88],
    ["met5", 11.12, 514.08], ["met5", 3006.94, 514.08],
    ["met5", 11.12, 541.28], ["met5", 3006.94, 541.28],
    ["met5", 11.12, 568.48], ["met5", 3006.94, 568.48],
    ["met5", 11.12, 595.68], ["met5", 3006.94, 595.68],
    ["met5", 11.12, 622.88], ["met5", 3006.94, 622.88],
    ["met5", 11.12, 650.08], ["met5", 3006.94, 650.08],
    ["met5", 11.12, 677.28], ["met5", 3006.94, 677.28],
    ["met5", 11.12, 704.48], ["met5", 3006.94, 704.48],
    ["met5", 11.12, 731.68], ["met5", 3006.94, 731.68],
    ["met5", 11.12, 758.88], ["met5", 3006.94, 758.88],
    ["met5", 11.12, 786.08], ["met5", 3006.94, 786.08],
    ["met5", 11.12, 813.28], ["met5", 3006.94, 813.28],
    ["met5", 11.12, 840.48], ["met5", 3006.94, 840.48],
    ["met5", 11.12, 867.68], ["met5", 3006.94, 867.68],
    ["met5", 11.12, 894.88], ["met5", 3006.94, 894.88],
    ["met5", 11.12, 922.08], ["met5", 3006.94, 922.08],
    ["met5", 11.12, 949.28], ["met5", 3006.94, 949.28],
    ["met5", 11.12, 976.48], ["met5", 3006.94, 976.48],
    ["met5", 11.12, 1003.68], ["met5", 3006.94, 1003.68],
    ["met5", 11.12, 1030.88], ["met5", 3006.94, 1030.88],
    ["met5", 11.12, 1058.08], ["met5", 3006.94, 1058.08],
    ["met5", 11.12, 1085.28], ["met5", 3006.94, 1085.28],
    ["met5", 11.12, 1112.48], ["met5", 3006.94, 1112.48],
    ["met5", 11.12, 1139.68], ["met5", 3006.94, 1139.68],
    ["met5", 11.12, 1166.88], ["met5", 3006.94, 1166.88],
    ["met5", 11.12, 1194.08], ["met5", 3006.94, 1194.08],
    ["met5", 11.12, 1221.28], ["met5", 3006.94, 1221.28],
    ["met5", 11.12, 1248.48], ["met5", 3006.94, 1248.48],
    ["met5", 11.12, 1275.68], ["met5", 3006.94, 1275.68],
    ["met5", 11.12, 1302.88], ["met5", 3006.94, 1302.88],
    ["met5", 11.12, 1330.08], ["met5", 3006.94, 1330.08],
    ["met5", 11.12, 1357.28], ["met5", 3006.94, 1357.28],
    ["met5", 11.12, 1384.48], ["met5", 3006.94, 1384.48],
    ["met5", 11.12, 1411.68], ["met5", 3006.94, 1411.68],
    ["met5", 11.12, 1438.88], ["met5", 3006.94, 1438.88],
    ["met5", 11.12, 1466.08], ["met5", 3006.94, 1466.08],
    ["met5", 11.12, 1493.28], ["met5", 3006.94, 1493.28],
    ["met5", 11.12, 1520.48], ["met5", 3006.94, 1520.48],
    ["met5", 11.12, 1547.68], ["met5", 3006.94, 1547.68],
    ["met5", 11.12, 1574.88], ["met5", 3006.94, 1574.88],
    ["met5", 11.12, 1602.08], ["met5", 3006.94, 1602.08],
    ["met5", 11.12, 1629.28], ["met5", 3006.94, 1629.28],
    ["met5", 11.12, 1656.48], ["met5", 3006.94, 1656.48],
    ["met5", 11.12, 1683.68], ["met5", 3006.94, 1683.68],
    ["met5", 11.12, 1710.88], ["met5", 3006.94, 1710.88],
    ["met5", 11.12, 1738.08], ["met5", 3006.94, 1738.08],
    ["met5", 11.12, 1765.28], ["met5", 3006.94, 1765.28],
    ["met5", 11.12, 1792.48], ["met5", 3006.94, 1792.48],
    ["met5", 11.12, 1819.68], ["met5", 3006.94, 1819.68],
    ["met5", 11.12, 1846.88], ["met5", 3006.94, 1846.88],
    ["met5", 11.12, 1874.08], ["met5", 3006.94, 1874.08]]
