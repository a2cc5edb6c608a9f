.. Pins of release 2.0, generated at its commit 60b538136b13 by scripts/integration_tables.py
   (make integration-tables) from the final DEF of edu_top (sha256 a6f5caeae288). Kept as generated
   there, with the release added to the title, since the same levels now build release 2.1.

===================================
Twinberry-EDU top pins, release 2.0
===================================

Every signal pin of the top as the final layout of *Sign-off of release 2.0, clean run* places it, by edge and then
along it. Positions are the pin centres in um from the die's lower left corner, and each pin
is a rectangle of the size given, touching its edge. The supply pins are in *Twinberry-EDU
integration notes*, section Power.

.. csv-table::
   :header: Pin, Direction, Edge, Layer, x, y, Size (um), Interface

   ``s_evt_tdata[0]``, input, west, Metal3, 0.36, 1143.66, 0.72 x 0.20, event stream
   ``s_evt_tdata[1]``, input, west, Metal5, 0.36, 1144.08, 0.72 x 0.20, event stream
   ``s_evt_tdata[2]``, input, west, Metal3, 0.36, 1144.08, 0.72 x 0.20, event stream
   ``s_evt_tdata[3]``, input, west, Metal5, 0.36, 1144.50, 0.72 x 0.20, event stream
   ``s_evt_tdata[4]``, input, west, Metal3, 0.36, 1144.50, 0.72 x 0.20, event stream
   ``s_evt_tdata[5]``, input, west, Metal5, 0.36, 1144.92, 0.72 x 0.20, event stream
   ``s_evt_tdata[6]``, input, west, Metal3, 0.36, 1145.34, 0.72 x 0.20, event stream
   ``s_evt_tdata[7]``, input, west, Metal5, 0.36, 1145.34, 0.72 x 0.20, event stream
   ``s_evt_tdata[8]``, input, west, Metal3, 0.36, 1145.76, 0.72 x 0.20, event stream
   ``s_evt_tdata[10]``, input, west, Metal3, 0.36, 1146.18, 0.72 x 0.20, event stream
   ``s_evt_tdata[9]``, input, west, Metal5, 0.36, 1146.18, 0.72 x 0.20, event stream
   ``s_evt_tdata[11]``, input, west, Metal5, 0.36, 1146.60, 0.72 x 0.20, event stream
   ``s_evt_tdata[12]``, input, west, Metal3, 0.36, 1146.60, 0.72 x 0.20, event stream
   ``s_evt_tdata[13]``, input, west, Metal5, 0.36, 1147.02, 0.72 x 0.20, event stream
   ``s_evt_tdata[14]``, input, west, Metal3, 0.36, 1147.44, 0.72 x 0.20, event stream
   ``s_evt_tdata[15]``, input, west, Metal5, 0.36, 1147.44, 0.72 x 0.20, event stream
   ``s_evt_tdata[16]``, input, west, Metal3, 0.36, 1147.86, 0.72 x 0.20, event stream
   ``s_evt_tdata[17]``, input, west, Metal5, 0.36, 1147.86, 0.72 x 0.20, event stream
   ``s_evt_tdata[18]``, input, west, Metal3, 0.36, 1148.28, 0.72 x 0.20, event stream
   ``s_evt_tdata[19]``, input, west, Metal5, 0.36, 1148.70, 0.72 x 0.20, event stream
   ``s_evt_tdata[20]``, input, west, Metal3, 0.36, 1148.70, 0.72 x 0.20, event stream
   ``s_evt_tdata[21]``, input, west, Metal5, 0.36, 1149.12, 0.72 x 0.20, event stream
   ``s_evt_tdata[22]``, input, west, Metal3, 0.36, 1149.54, 0.72 x 0.20, event stream
   ``s_evt_tdata[23]``, input, west, Metal5, 0.36, 1149.54, 0.72 x 0.20, event stream
   ``s_evt_tdata[24]``, input, west, Metal3, 0.36, 1149.96, 0.72 x 0.20, event stream
   ``s_evt_tdata[25]``, input, west, Metal5, 0.36, 1149.96, 0.72 x 0.20, event stream
   ``s_evt_tdata[26]``, input, west, Metal3, 0.36, 1150.38, 0.72 x 0.20, event stream
   ``s_evt_tdata[27]``, input, west, Metal5, 0.36, 1150.80, 0.72 x 0.20, event stream
   ``s_evt_tdata[28]``, input, west, Metal3, 0.36, 1150.80, 0.72 x 0.20, event stream
   ``s_evt_tdata[29]``, input, west, Metal5, 0.36, 1151.22, 0.72 x 0.20, event stream
   ``s_evt_tdata[30]``, input, west, Metal3, 0.36, 1151.22, 0.72 x 0.20, event stream
   ``s_evt_tdata[31]``, input, west, Metal5, 0.36, 1151.64, 0.72 x 0.20, event stream
   ``s_evt_tdata[32]``, input, west, Metal3, 0.36, 1152.06, 0.72 x 0.20, event stream
   ``s_evt_tdata[33]``, input, west, Metal5, 0.36, 1152.06, 0.72 x 0.20, event stream
   ``s_evt_tdata[34]``, input, west, Metal3, 0.36, 1152.48, 0.72 x 0.20, event stream
   ``s_evt_tdata[35]``, input, west, Metal5, 0.36, 1152.90, 0.72 x 0.20, event stream
   ``s_evt_tdata[36]``, input, west, Metal3, 0.36, 1152.90, 0.72 x 0.20, event stream
   ``s_evt_tdata[37]``, input, west, Metal5, 0.36, 1153.32, 0.72 x 0.20, event stream
   ``s_evt_tdata[38]``, input, west, Metal3, 0.36, 1153.32, 0.72 x 0.20, event stream
   ``s_evt_tdata[39]``, input, west, Metal5, 0.36, 1153.74, 0.72 x 0.20, event stream
   ``s_evt_tdata[40]``, input, west, Metal3, 0.36, 1154.16, 0.72 x 0.20, event stream
   ``s_evt_tdata[41]``, input, west, Metal5, 0.36, 1154.16, 0.72 x 0.20, event stream
   ``s_evt_tdata[42]``, input, west, Metal3, 0.36, 1154.58, 0.72 x 0.20, event stream
   ``s_evt_tdata[43]``, input, west, Metal5, 0.36, 1154.58, 0.72 x 0.20, event stream
   ``s_evt_tdata[44]``, input, west, Metal3, 0.36, 1155.00, 0.72 x 0.20, event stream
   ``s_evt_tdata[45]``, input, west, Metal5, 0.36, 1155.42, 0.72 x 0.20, event stream
   ``s_evt_tdata[46]``, input, west, Metal3, 0.36, 1155.42, 0.72 x 0.20, event stream
   ``s_evt_tdata[47]``, input, west, Metal5, 0.36, 1155.84, 0.72 x 0.20, event stream
   ``s_evt_tdata[48]``, input, west, Metal3, 0.36, 1156.26, 0.72 x 0.20, event stream
   ``s_evt_tdata[49]``, input, west, Metal5, 0.36, 1156.26, 0.72 x 0.20, event stream
   ``s_evt_tdata[50]``, input, west, Metal3, 0.36, 1156.68, 0.72 x 0.20, event stream
   ``s_evt_tdata[51]``, input, west, Metal5, 0.36, 1156.68, 0.72 x 0.20, event stream
   ``s_evt_tdata[52]``, input, west, Metal3, 0.36, 1157.10, 0.72 x 0.20, event stream
   ``s_evt_tdata[53]``, input, west, Metal5, 0.36, 1157.52, 0.72 x 0.20, event stream
   ``s_evt_tdata[54]``, input, west, Metal3, 0.36, 1157.52, 0.72 x 0.20, event stream
   ``s_evt_tdata[55]``, input, west, Metal5, 0.36, 1157.94, 0.72 x 0.20, event stream
   ``s_evt_tdata[56]``, input, west, Metal3, 0.36, 1157.94, 0.72 x 0.20, event stream
   ``s_evt_tdata[57]``, input, west, Metal5, 0.36, 1158.36, 0.72 x 0.20, event stream
   ``s_evt_tdata[58]``, input, west, Metal3, 0.36, 1158.78, 0.72 x 0.20, event stream
   ``s_evt_tdata[59]``, input, west, Metal5, 0.36, 1158.78, 0.72 x 0.20, event stream
   ``s_evt_tdata[60]``, input, west, Metal3, 0.36, 1159.20, 0.72 x 0.20, event stream
   ``s_evt_tdata[61]``, input, west, Metal5, 0.36, 1159.62, 0.72 x 0.20, event stream
   ``s_evt_tdata[62]``, input, west, Metal3, 0.36, 1159.62, 0.72 x 0.20, event stream
   ``s_evt_tdata[63]``, input, west, Metal5, 0.36, 1160.04, 0.72 x 0.20, event stream
   ``s_evt_tdata[64]``, input, west, Metal3, 0.36, 1160.04, 0.72 x 0.20, event stream
   ``s_evt_tdata[65]``, input, west, Metal5, 0.36, 1160.46, 0.72 x 0.20, event stream
   ``s_evt_tdata[66]``, input, west, Metal3, 0.36, 1160.88, 0.72 x 0.20, event stream
   ``s_evt_tdata[67]``, input, west, Metal5, 0.36, 1160.88, 0.72 x 0.20, event stream
   ``s_evt_tdata[68]``, input, west, Metal3, 0.36, 1161.30, 0.72 x 0.20, event stream
   ``s_evt_tdata[69]``, input, west, Metal5, 0.36, 1161.30, 0.72 x 0.20, event stream
   ``s_evt_tdata[70]``, input, west, Metal3, 0.36, 1161.72, 0.72 x 0.20, event stream
   ``s_evt_tdata[71]``, input, west, Metal5, 0.36, 1162.14, 0.72 x 0.20, event stream
   ``s_evt_tdata[72]``, input, west, Metal3, 0.36, 1162.14, 0.72 x 0.20, event stream
   ``s_evt_tdata[73]``, input, west, Metal5, 0.36, 1162.56, 0.72 x 0.20, event stream
   ``s_evt_tdata[74]``, input, west, Metal3, 0.36, 1162.98, 0.72 x 0.20, event stream
   ``s_evt_tdata[75]``, input, west, Metal5, 0.36, 1162.98, 0.72 x 0.20, event stream
   ``s_evt_tdata[76]``, input, west, Metal3, 0.36, 1163.40, 0.72 x 0.20, event stream
   ``s_evt_tdata[77]``, input, west, Metal5, 0.36, 1163.40, 0.72 x 0.20, event stream
   ``s_evt_tdata[78]``, input, west, Metal3, 0.36, 1163.82, 0.72 x 0.20, event stream
   ``s_evt_tdata[79]``, input, west, Metal5, 0.36, 1164.24, 0.72 x 0.20, event stream
   ``s_evt_tdata[80]``, input, west, Metal3, 0.36, 1164.24, 0.72 x 0.20, event stream
   ``s_evt_tdata[81]``, input, west, Metal5, 0.36, 1164.66, 0.72 x 0.20, event stream
   ``s_evt_tdata[82]``, input, west, Metal3, 0.36, 1164.66, 0.72 x 0.20, event stream
   ``s_evt_tdata[83]``, input, west, Metal5, 0.36, 1165.08, 0.72 x 0.20, event stream
   ``s_evt_tdata[84]``, input, west, Metal3, 0.36, 1165.50, 0.72 x 0.20, event stream
   ``s_evt_tdata[85]``, input, west, Metal5, 0.36, 1165.50, 0.72 x 0.20, event stream
   ``s_evt_tdata[86]``, input, west, Metal3, 0.36, 1165.92, 0.72 x 0.20, event stream
   ``s_evt_tdata[87]``, input, west, Metal5, 0.36, 1166.34, 0.72 x 0.20, event stream
   ``s_evt_tdata[88]``, input, west, Metal3, 0.36, 1166.34, 0.72 x 0.20, event stream
   ``s_evt_tdata[89]``, input, west, Metal5, 0.36, 1166.76, 0.72 x 0.20, event stream
   ``s_evt_tdata[90]``, input, west, Metal3, 0.36, 1166.76, 0.72 x 0.20, event stream
   ``s_evt_tdata[91]``, input, west, Metal5, 0.36, 1167.18, 0.72 x 0.20, event stream
   ``s_evt_tdata[92]``, input, west, Metal3, 0.36, 1167.60, 0.72 x 0.20, event stream
   ``s_evt_tdata[93]``, input, west, Metal5, 0.36, 1167.60, 0.72 x 0.20, event stream
   ``s_evt_tdata[94]``, input, west, Metal3, 0.36, 1168.02, 0.72 x 0.20, event stream
   ``s_evt_tdata[95]``, input, west, Metal5, 0.36, 1168.02, 0.72 x 0.20, event stream
   ``s_evt_tdata[96]``, input, west, Metal3, 0.36, 1168.44, 0.72 x 0.20, event stream
   ``s_evt_tdata[97]``, input, west, Metal5, 0.36, 1168.86, 0.72 x 0.20, event stream
   ``s_evt_tdata[98]``, input, west, Metal3, 0.36, 1168.86, 0.72 x 0.20, event stream
   ``s_evt_tdata[99]``, input, west, Metal5, 0.36, 1169.28, 0.72 x 0.20, event stream
   ``s_evt_tdata[100]``, input, west, Metal3, 0.36, 1169.70, 0.72 x 0.20, event stream
   ``s_evt_tdata[101]``, input, west, Metal5, 0.36, 1169.70, 0.72 x 0.20, event stream
   ``s_evt_tdata[102]``, input, west, Metal3, 0.36, 1170.12, 0.72 x 0.20, event stream
   ``s_evt_tdata[103]``, input, west, Metal5, 0.36, 1170.12, 0.72 x 0.20, event stream
   ``s_evt_tdata[104]``, input, west, Metal3, 0.36, 1170.54, 0.72 x 0.20, event stream
   ``s_evt_tdata[105]``, input, west, Metal5, 0.36, 1170.96, 0.72 x 0.20, event stream
   ``s_evt_tdata[106]``, input, west, Metal3, 0.36, 1170.96, 0.72 x 0.20, event stream
   ``s_evt_tdata[107]``, input, west, Metal5, 0.36, 1171.38, 0.72 x 0.20, event stream
   ``s_evt_tdata[108]``, input, west, Metal3, 0.36, 1171.38, 0.72 x 0.20, event stream
   ``s_evt_tdata[109]``, input, west, Metal5, 0.36, 1171.80, 0.72 x 0.20, event stream
   ``s_evt_tdata[110]``, input, west, Metal3, 0.36, 1172.22, 0.72 x 0.20, event stream
   ``s_evt_tdata[111]``, input, west, Metal5, 0.36, 1172.22, 0.72 x 0.20, event stream
   ``s_evt_tdata[112]``, input, west, Metal3, 0.36, 1172.64, 0.72 x 0.20, event stream
   ``s_evt_tdata[113]``, input, west, Metal5, 0.36, 1173.06, 0.72 x 0.20, event stream
   ``s_evt_tdata[114]``, input, west, Metal3, 0.36, 1173.06, 0.72 x 0.20, event stream
   ``s_evt_tdata[115]``, input, west, Metal5, 0.36, 1173.48, 0.72 x 0.20, event stream
   ``s_evt_tdata[116]``, input, west, Metal3, 0.36, 1173.48, 0.72 x 0.20, event stream
   ``s_evt_tdata[117]``, input, west, Metal5, 0.36, 1173.90, 0.72 x 0.20, event stream
   ``s_evt_tdata[118]``, input, west, Metal3, 0.36, 1174.32, 0.72 x 0.20, event stream
   ``s_evt_tdata[119]``, input, west, Metal5, 0.36, 1174.32, 0.72 x 0.20, event stream
   ``s_evt_tdata[120]``, input, west, Metal3, 0.36, 1174.74, 0.72 x 0.20, event stream
   ``s_evt_tdata[121]``, input, west, Metal5, 0.36, 1174.74, 0.72 x 0.20, event stream
   ``s_evt_tdata[122]``, input, west, Metal3, 0.36, 1175.16, 0.72 x 0.20, event stream
   ``s_evt_tdata[123]``, input, west, Metal5, 0.36, 1175.58, 0.72 x 0.20, event stream
   ``s_evt_tdata[124]``, input, west, Metal3, 0.36, 1175.58, 0.72 x 0.20, event stream
   ``s_evt_tdata[125]``, input, west, Metal5, 0.36, 1176.00, 0.72 x 0.20, event stream
   ``s_evt_tdata[126]``, input, west, Metal3, 0.36, 1176.42, 0.72 x 0.20, event stream
   ``s_evt_tdata[127]``, input, west, Metal5, 0.36, 1176.42, 0.72 x 0.20, event stream
   ``s_evt_tready``, output, west, Metal3, 0.36, 1176.84, 0.72 x 0.20, event stream
   ``s_evt_tvalid``, input, west, Metal5, 0.36, 1176.84, 0.72 x 0.20, event stream
   ``m_pix_tdata[0]``, output, east, Metal3, 3016.92, 1143.66, 0.72 x 0.20, drain stream
   ``m_pix_tdata[1]``, output, east, Metal5, 3016.92, 1144.08, 0.72 x 0.20, drain stream
   ``m_pix_tdata[2]``, output, east, Metal3, 3016.92, 1144.50, 0.72 x 0.20, drain stream
   ``m_pix_tdata[3]``, output, east, Metal5, 3016.92, 1144.92, 0.72 x 0.20, drain stream
   ``m_pix_tdata[4]``, output, east, Metal3, 3016.92, 1145.34, 0.72 x 0.20, drain stream
   ``m_pix_tdata[5]``, output, east, Metal5, 3016.92, 1145.76, 0.72 x 0.20, drain stream
   ``m_pix_tdata[6]``, output, east, Metal3, 3016.92, 1146.18, 0.72 x 0.20, drain stream
   ``m_pix_tdata[7]``, output, east, Metal5, 3016.92, 1146.60, 0.72 x 0.20, drain stream
   ``m_pix_tdata[8]``, output, east, Metal3, 3016.92, 1147.02, 0.72 x 0.20, drain stream
   ``m_pix_tdata[9]``, output, east, Metal5, 3016.92, 1147.44, 0.72 x 0.20, drain stream
   ``m_pix_tdata[10]``, output, east, Metal3, 3016.92, 1148.28, 0.72 x 0.20, drain stream
   ``m_pix_tdata[11]``, output, east, Metal5, 3016.92, 1148.70, 0.72 x 0.20, drain stream
   ``m_pix_tdata[12]``, output, east, Metal3, 3016.92, 1149.12, 0.72 x 0.20, drain stream
   ``m_pix_tdata[13]``, output, east, Metal5, 3016.92, 1149.54, 0.72 x 0.20, drain stream
   ``m_pix_tdata[14]``, output, east, Metal3, 3016.92, 1149.96, 0.72 x 0.20, drain stream
   ``m_pix_tdata[15]``, output, east, Metal5, 3016.92, 1150.38, 0.72 x 0.20, drain stream
   ``m_pix_tdata[16]``, output, east, Metal3, 3016.92, 1150.80, 0.72 x 0.20, drain stream
   ``m_pix_tdata[17]``, output, east, Metal5, 3016.92, 1151.22, 0.72 x 0.20, drain stream
   ``m_pix_tdata[18]``, output, east, Metal3, 3016.92, 1151.64, 0.72 x 0.20, drain stream
   ``m_pix_tdata[19]``, output, east, Metal5, 3016.92, 1152.06, 0.72 x 0.20, drain stream
   ``m_pix_tdata[20]``, output, east, Metal3, 3016.92, 1152.48, 0.72 x 0.20, drain stream
   ``m_pix_tdata[21]``, output, east, Metal5, 3016.92, 1152.90, 0.72 x 0.20, drain stream
   ``m_pix_tdata[22]``, output, east, Metal3, 3016.92, 1153.32, 0.72 x 0.20, drain stream
   ``m_pix_tdata[23]``, output, east, Metal5, 3016.92, 1153.74, 0.72 x 0.20, drain stream
   ``m_pix_tdata[24]``, output, east, Metal3, 3016.92, 1154.16, 0.72 x 0.20, drain stream
   ``m_pix_tdata[25]``, output, east, Metal5, 3016.92, 1154.58, 0.72 x 0.20, drain stream
   ``m_pix_tdata[26]``, output, east, Metal3, 3016.92, 1155.00, 0.72 x 0.20, drain stream
   ``m_pix_tdata[27]``, output, east, Metal5, 3016.92, 1155.42, 0.72 x 0.20, drain stream
   ``m_pix_tdata[28]``, output, east, Metal3, 3016.92, 1155.84, 0.72 x 0.20, drain stream
   ``m_pix_tdata[29]``, output, east, Metal5, 3016.92, 1156.68, 0.72 x 0.20, drain stream
   ``m_pix_tdata[30]``, output, east, Metal3, 3016.92, 1157.10, 0.72 x 0.20, drain stream
   ``m_pix_tdata[31]``, output, east, Metal5, 3016.92, 1157.52, 0.72 x 0.20, drain stream
   ``m_pix_tdata[32]``, output, east, Metal3, 3016.92, 1157.94, 0.72 x 0.20, drain stream
   ``m_pix_tdata[33]``, output, east, Metal5, 3016.92, 1158.36, 0.72 x 0.20, drain stream
   ``m_pix_tdata[34]``, output, east, Metal3, 3016.92, 1158.78, 0.72 x 0.20, drain stream
   ``m_pix_tdata[35]``, output, east, Metal5, 3016.92, 1159.20, 0.72 x 0.20, drain stream
   ``m_pix_tdata[36]``, output, east, Metal3, 3016.92, 1159.62, 0.72 x 0.20, drain stream
   ``m_pix_tdata[37]``, output, east, Metal5, 3016.92, 1160.04, 0.72 x 0.20, drain stream
   ``m_pix_tdata[38]``, output, east, Metal3, 3016.92, 1160.46, 0.72 x 0.20, drain stream
   ``m_pix_tdata[39]``, output, east, Metal5, 3016.92, 1160.88, 0.72 x 0.20, drain stream
   ``m_pix_tdata[40]``, output, east, Metal3, 3016.92, 1161.30, 0.72 x 0.20, drain stream
   ``m_pix_tdata[41]``, output, east, Metal5, 3016.92, 1161.72, 0.72 x 0.20, drain stream
   ``m_pix_tdata[42]``, output, east, Metal3, 3016.92, 1162.14, 0.72 x 0.20, drain stream
   ``m_pix_tdata[43]``, output, east, Metal5, 3016.92, 1162.56, 0.72 x 0.20, drain stream
   ``m_pix_tdata[44]``, output, east, Metal3, 3016.92, 1162.98, 0.72 x 0.20, drain stream
   ``m_pix_tdata[45]``, output, east, Metal5, 3016.92, 1163.40, 0.72 x 0.20, drain stream
   ``m_pix_tdata[46]``, output, east, Metal3, 3016.92, 1163.82, 0.72 x 0.20, drain stream
   ``m_pix_tdata[47]``, output, east, Metal5, 3016.92, 1164.24, 0.72 x 0.20, drain stream
   ``m_pix_tdata[48]``, output, east, Metal3, 3016.92, 1165.08, 0.72 x 0.20, drain stream
   ``m_pix_tdata[49]``, output, east, Metal5, 3016.92, 1165.50, 0.72 x 0.20, drain stream
   ``m_pix_tdata[50]``, output, east, Metal3, 3016.92, 1165.92, 0.72 x 0.20, drain stream
   ``m_pix_tdata[51]``, output, east, Metal5, 3016.92, 1166.34, 0.72 x 0.20, drain stream
   ``m_pix_tdata[52]``, output, east, Metal3, 3016.92, 1166.76, 0.72 x 0.20, drain stream
   ``m_pix_tdata[53]``, output, east, Metal5, 3016.92, 1167.18, 0.72 x 0.20, drain stream
   ``m_pix_tdata[54]``, output, east, Metal3, 3016.92, 1167.60, 0.72 x 0.20, drain stream
   ``m_pix_tdata[55]``, output, east, Metal5, 3016.92, 1168.02, 0.72 x 0.20, drain stream
   ``m_pix_tdata[56]``, output, east, Metal3, 3016.92, 1168.44, 0.72 x 0.20, drain stream
   ``m_pix_tdata[57]``, output, east, Metal5, 3016.92, 1168.86, 0.72 x 0.20, drain stream
   ``m_pix_tdata[58]``, output, east, Metal3, 3016.92, 1169.28, 0.72 x 0.20, drain stream
   ``m_pix_tdata[59]``, output, east, Metal5, 3016.92, 1169.70, 0.72 x 0.20, drain stream
   ``m_pix_tdata[60]``, output, east, Metal3, 3016.92, 1170.12, 0.72 x 0.20, drain stream
   ``m_pix_tdata[61]``, output, east, Metal5, 3016.92, 1170.54, 0.72 x 0.20, drain stream
   ``m_pix_tdata[62]``, output, east, Metal3, 3016.92, 1170.96, 0.72 x 0.20, drain stream
   ``m_pix_tdata[63]``, output, east, Metal5, 3016.92, 1171.38, 0.72 x 0.20, drain stream
   ``m_pix_tlast``, output, east, Metal3, 3016.92, 1171.80, 0.72 x 0.20, drain stream
   ``m_pix_tready``, input, east, Metal5, 3016.92, 1172.22, 0.72 x 0.20, drain stream
   ``m_pix_tuser[0]``, output, east, Metal3, 3016.92, 1172.64, 0.72 x 0.20, drain stream
   ``m_pix_tuser[1]``, output, east, Metal5, 3016.92, 1173.48, 0.72 x 0.20, drain stream
   ``m_pix_tuser[2]``, output, east, Metal3, 3016.92, 1173.90, 0.72 x 0.20, drain stream
   ``m_pix_tuser[3]``, output, east, Metal5, 3016.92, 1174.32, 0.72 x 0.20, drain stream
   ``m_pix_tuser[4]``, output, east, Metal3, 3016.92, 1174.74, 0.72 x 0.20, drain stream
   ``m_pix_tuser[5]``, output, east, Metal5, 3016.92, 1175.16, 0.72 x 0.20, drain stream
   ``m_pix_tuser[6]``, output, east, Metal3, 3016.92, 1175.58, 0.72 x 0.20, drain stream
   ``m_pix_tuser[7]``, output, east, Metal5, 3016.92, 1176.00, 0.72 x 0.20, drain stream
   ``m_pix_tvalid``, output, east, Metal3, 3016.92, 1176.42, 0.72 x 0.20, drain stream
   ``s_axil_wstrb[2]``, input, north, Metal2, 1267.20, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wstrb[3]``, input, north, Metal4, 1267.20, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[10]``, input, north, Metal4, 1403.04, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[9]``, input, north, Metal2, 1403.04, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[11]``, input, north, Metal4, 1403.52, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[8]``, input, north, Metal2, 1403.52, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[28]``, input, north, Metal2, 1404.48, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[7]``, input, north, Metal2, 1404.96, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[30]``, input, north, Metal2, 1407.36, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[27]``, input, north, Metal4, 1407.84, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[31]``, input, north, Metal2, 1407.84, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[13]``, input, north, Metal2, 1408.32, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[16]``, input, north, Metal4, 1408.32, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[29]``, input, north, Metal2, 1408.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[15]``, input, north, Metal2, 1409.28, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[14]``, input, north, Metal2, 1409.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[25]``, input, north, Metal2, 1411.20, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[22]``, input, north, Metal2, 1412.16, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[24]``, input, north, Metal4, 1412.16, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[26]``, input, north, Metal2, 1412.64, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[4]``, input, north, Metal2, 1415.52, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[6]``, input, north, Metal2, 1418.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[23]``, input, north, Metal2, 1420.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[2]``, input, north, Metal4, 1421.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[3]``, input, north, Metal2, 1421.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[12]``, input, north, Metal2, 1422.24, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[0]``, input, north, Metal2, 1422.72, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[17]``, input, north, Metal2, 1423.20, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[1]``, input, north, Metal2, 1425.12, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[5]``, input, north, Metal2, 1425.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[19]``, input, north, Metal4, 1426.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[20]``, input, north, Metal2, 1426.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[18]``, input, north, Metal2, 1426.56, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wdata[21]``, input, north, Metal2, 1428.48, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wvalid``, input, north, Metal2, 1430.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awvalid``, input, north, Metal2, 1431.36, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[7]``, input, north, Metal2, 1435.68, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[6]``, input, north, Metal2, 1436.16, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[11]``, input, north, Metal2, 1436.64, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[7]``, input, north, Metal2, 1437.12, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[6]``, input, north, Metal2, 1437.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[11]``, input, north, Metal2, 1438.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[9]``, input, north, Metal4, 1438.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[2]``, input, north, Metal2, 1439.52, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[9]``, input, north, Metal2, 1440.00, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[8]``, input, north, Metal4, 1440.00, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[2]``, input, north, Metal2, 1440.96, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[8]``, input, north, Metal4, 1441.44, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[10]``, input, north, Metal2, 1441.44, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[10]``, input, north, Metal2, 1442.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[5]``, input, north, Metal2, 1443.36, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[4]``, input, north, Metal2, 1443.84, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[3]``, input, north, Metal2, 1444.32, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[5]``, input, north, Metal2, 1444.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[4]``, input, north, Metal2, 1445.28, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[3]``, input, north, Metal2, 1445.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_arvalid``, input, north, Metal2, 1456.80, 2320.56, 0.20 x 0.72, register port
   ``core_rst_n``, input, north, Metal4, 1458.24, 2320.56, 0.20 x 0.72, clocks and resets
   ``sync_frame``, input, north, Metal2, 1458.24, 2320.56, 0.20 x 0.72, scan sync
   ``s_axil_arready``, output, north, Metal2, 1459.68, 2320.56, 0.20 x 0.72, register port
   ``sync_line``, input, north, Metal2, 1464.48, 2320.56, 0.20 x 0.72, scan sync
   ``s_axil_awready``, output, north, Metal2, 1466.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rready``, input, north, Metal4, 1466.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wready``, output, north, Metal2, 1467.84, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rvalid``, output, north, Metal2, 1468.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_bready``, input, north, Metal2, 1469.28, 2320.56, 0.20 x 0.72, register port
   ``s_axil_bvalid``, output, north, Metal2, 1473.12, 2320.56, 0.20 x 0.72, register port
   ``axil_rst_n``, input, north, Metal2, 1480.32, 2320.56, 0.20 x 0.72, clocks and resets
   ``s_axil_bresp[0]``, output, north, Metal2, 1483.68, 2320.56, 0.20 x 0.72, register port
   ``s_axil_bresp[1]``, output, north, Metal2, 1486.56, 2320.56, 0.20 x 0.72, register port
   ``axil_clk``, input, north, Metal2, 1487.52, 2320.56, 0.20 x 0.72, clocks and resets
   ``s_axil_rresp[0]``, output, north, Metal2, 1498.56, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rresp[1]``, output, north, Metal2, 1505.28, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[4]``, output, north, Metal2, 1505.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[5]``, output, north, Metal2, 1506.24, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[2]``, output, north, Metal2, 1507.20, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[3]``, output, north, Metal2, 1507.68, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[10]``, output, north, Metal2, 1509.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[9]``, output, north, Metal2, 1510.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[7]``, output, north, Metal2, 1511.04, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[6]``, output, north, Metal2, 1512.48, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[11]``, output, north, Metal2, 1512.96, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[13]``, output, north, Metal2, 1517.28, 2320.56, 0.20 x 0.72, register port
   ``core_clk``, input, north, Metal2, 1519.68, 2320.56, 0.20 x 0.72, clocks and resets
   ``s_axil_rdata[15]``, output, north, Metal2, 1521.12, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[0]``, output, north, Metal2, 1524.48, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[18]``, output, north, Metal2, 1524.96, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[1]``, output, north, Metal2, 1526.40, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[14]``, output, north, Metal4, 1528.32, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[8]``, output, north, Metal2, 1528.32, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[12]``, output, north, Metal4, 1528.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[16]``, output, north, Metal2, 1528.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[20]``, output, north, Metal2, 1533.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[25]``, output, north, Metal2, 1536.00, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[19]``, output, north, Metal2, 1537.44, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[31]``, output, north, Metal2, 1544.16, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[21]``, output, north, Metal2, 1546.56, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[30]``, output, north, Metal2, 1547.52, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[23]``, output, north, Metal2, 1548.48, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[27]``, output, north, Metal2, 1550.88, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[17]``, output, north, Metal2, 1551.36, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[26]``, output, north, Metal4, 1551.36, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[29]``, output, north, Metal2, 1551.84, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[22]``, output, north, Metal2, 1552.80, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[24]``, output, north, Metal2, 1553.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_rdata[28]``, output, north, Metal4, 1553.76, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wstrb[0]``, input, north, Metal2, 1747.68, 2320.56, 0.20 x 0.72, register port
   ``s_axil_wstrb[1]``, input, north, Metal4, 1747.68, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[0]``, input, north, Metal2, 1749.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_awaddr[1]``, input, north, Metal4, 1749.60, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[0]``, input, north, Metal2, 1750.08, 2320.56, 0.20 x 0.72, register port
   ``s_axil_araddr[1]``, input, north, Metal4, 1750.08, 2320.56, 0.20 x 0.72, register port
   ``scan_in[0]``, input, south, Metal2, 1267.20, 0.36, 0.20 x 0.72, test
   ``scan_in[1]``, input, south, Metal4, 1267.20, 0.36, 0.20 x 0.72, test
   ``scan_in[4]``, input, south, Metal2, 1267.68, 0.36, 0.20 x 0.72, test
   ``scan_in[5]``, input, south, Metal4, 1267.68, 0.36, 0.20 x 0.72, test
   ``scan_out[3]``, output, south, Metal2, 1358.40, 0.36, 0.20 x 0.72, test
   ``scan_out[4]``, output, south, Metal2, 1359.36, 0.36, 0.20 x 0.72, test
   ``scan_out[8]``, output, south, Metal2, 1360.32, 0.36, 0.20 x 0.72, test
   ``scan_out[0]``, output, south, Metal2, 1361.28, 0.36, 0.20 x 0.72, test
   ``scan_out[2]``, output, south, Metal2, 1362.24, 0.36, 0.20 x 0.72, test
   ``scan_out[6]``, output, south, Metal2, 1362.72, 0.36, 0.20 x 0.72, test
   ``scan_out[5]``, output, south, Metal2, 1364.16, 0.36, 0.20 x 0.72, test
   ``scan_out[1]``, output, south, Metal2, 1365.60, 0.36, 0.20 x 0.72, test
   ``scan_out[7]``, output, south, Metal2, 1366.56, 0.36, 0.20 x 0.72, test
   ``scan_en``, input, south, Metal2, 1481.28, 0.36, 0.20 x 0.72, test
   ``test_mode``, input, south, Metal2, 1490.88, 0.36, 0.20 x 0.72, test
   ``scan_in[8]``, input, south, Metal2, 1747.68, 0.36, 0.20 x 0.72, test
   ``scan_in[6]``, input, south, Metal2, 1749.60, 0.36, 0.20 x 0.72, test
   ``scan_in[7]``, input, south, Metal4, 1749.60, 0.36, 0.20 x 0.72, test
   ``scan_in[2]``, input, south, Metal2, 1750.08, 0.36, 0.20 x 0.72, test
   ``scan_in[3]``, input, south, Metal4, 1750.08, 0.36, 0.20 x 0.72, test
