.. Written by flow/pin_table.py from frondelite_ct.lef and straps.rpt (make pin-table); do not edit.

The tables below are taken from an abstract of 463.32 x 115.83 um. Positions are the centre of each pin shape along its edge, in um from the south-west corner of the block, and a shape's size is given across and into the edge.

Summary
~~~~~~~

===== ==== ================= ==================
edge  pins layers (pins)     span (um)
===== ==== ================= ==================
west  188  M4 (111), M6 (77) 2.700 to 57.900
east  152  M4 (85), M6 (67)  2.508 to 14.316
south 54   M5 (31), M7 (23)  201.708 to 261.648
north 0    none              none
===== ==== ================= ==================

West edge
~~~~~~~~~

================== ====== ===== ======== =============
pin                dir    layer position size
================== ====== ===== ======== =============
``credit_out[36]`` output M4    2.700    0.024 x 0.084
``credit_out[2]``  output M6    2.704    0.032 x 0.069
``credit_out[25]`` output M4    2.796    0.024 x 0.084
``credit_out[12]`` output M6    2.832    0.032 x 0.069
``credit_out[5]``  output M4    2.892    0.024 x 0.084
``credit_out[11]`` output M4    2.988    0.024 x 0.084
``credit_out[4]``  output M4    3.084    0.024 x 0.084
``credit_out[21]`` output M6    3.088    0.032 x 0.069
``credit_out[31]`` output M6    3.216    0.032 x 0.069
``credit_out[19]`` output M4    3.276    0.024 x 0.084
``credit_out[35]`` output M6    3.344    0.032 x 0.069
``credit_out[1]``  output M4    3.468    0.024 x 0.084
``credit_out[44]`` output M6    3.472    0.032 x 0.069
``credit_out[14]`` output M4    3.564    0.024 x 0.084
``credit_out[37]`` output M6    3.600    0.032 x 0.069
``credit_out[6]``  output M4    3.660    0.024 x 0.084
``credit_out[32]`` output M6    3.728    0.032 x 0.069
``credit_out[42]`` output M4    3.756    0.024 x 0.084
``credit_out[30]`` output M4    3.852    0.024 x 0.084
``credit_out[18]`` output M6    3.856    0.032 x 0.069
``credit_out[16]`` output M4    3.948    0.024 x 0.084
``credit_out[24]`` output M6    3.984    0.032 x 0.069
``credit_out[17]`` output M4    4.044    0.024 x 0.084
``credit_out[47]`` output M4    4.140    0.024 x 0.084
``credit_out[20]`` output M4    4.236    0.024 x 0.084
``credit_out[0]``  output M6    4.240    0.032 x 0.069
``credit_out[9]``  output M4    4.332    0.024 x 0.084
``credit_out[46]`` output M6    4.368    0.032 x 0.069
``credit_out[23]`` output M4    4.428    0.024 x 0.084
``credit_out[15]`` output M6    4.496    0.032 x 0.069
``credit_out[28]`` output M4    4.620    0.024 x 0.084
``credit_out[33]`` output M6    4.624    0.032 x 0.069
``credit_out[8]``  output M4    4.716    0.024 x 0.084
``credit_out[40]`` output M4    4.812    0.024 x 0.084
``credit_out[13]`` output M6    4.880    0.032 x 0.069
``credit_out[3]``  output M4    4.908    0.024 x 0.084
``credit_out[27]`` output M4    5.004    0.024 x 0.084
``credit_out[26]`` output M6    5.008    0.032 x 0.069
``credit_out[38]`` output M4    5.100    0.024 x 0.084
``credit_out[10]`` output M6    5.136    0.032 x 0.069
``credit_out[7]``  output M4    5.196    0.024 x 0.084
``credit_out[43]`` output M6    5.264    0.032 x 0.069
``credit_out[34]`` output M4    5.292    0.024 x 0.084
``credit_out[29]`` output M4    5.388    0.024 x 0.084
``credit_out[22]`` output M6    5.392    0.032 x 0.069
``credit_out[45]`` output M4    5.484    0.024 x 0.084
``credit_out[41]`` output M6    5.520    0.032 x 0.069
``credit_out[39]`` output M4    5.580    0.024 x 0.084
``issue_data[5]``  input  M6    5.648    0.032 x 0.069
``issue_data[18]`` input  M4    5.676    0.024 x 0.084
``issue_data[38]`` input  M4    5.772    0.024 x 0.084
``issue_data[40]`` input  M6    5.776    0.032 x 0.069
``issue_data[0]``  input  M4    5.868    0.024 x 0.084
``issue_data[17]`` input  M6    5.904    0.032 x 0.069
``issue_data[42]`` input  M4    5.964    0.024 x 0.084
``issue_data[24]`` input  M6    6.032    0.032 x 0.069
``issue_data[6]``  input  M4    6.060    0.024 x 0.084
``issue_data[4]``  input  M4    6.156    0.024 x 0.084
``issue_data[20]`` input  M6    6.160    0.032 x 0.069
``issue_data[26]`` input  M4    6.252    0.024 x 0.084
``issue_data[3]``  input  M6    6.288    0.032 x 0.069
``issue_data[31]`` input  M4    6.348    0.024 x 0.084
``issue_data[22]`` input  M4    6.444    0.024 x 0.084
``issue_data[34]`` input  M4    6.540    0.024 x 0.084
``issue_data[2]``  input  M6    6.672    0.032 x 0.069
``issue_data[36]`` input  M6    6.800    0.032 x 0.069
``issue_data[12]`` input  M4    6.828    0.024 x 0.084
``issue_data[21]`` input  M4    6.924    0.024 x 0.084
``issue_data[25]`` input  M6    6.928    0.032 x 0.069
``issue_data[43]`` input  M4    7.020    0.024 x 0.084
``issue_data[33]`` input  M6    7.056    0.032 x 0.069
``issue_data[27]`` input  M4    7.116    0.024 x 0.084
``issue_data[32]`` input  M6    7.184    0.032 x 0.069
``issue_data[35]`` input  M4    7.212    0.024 x 0.084
``issue_data[7]``  input  M6    7.312    0.032 x 0.069
``issue_data[23]`` input  M4    7.692    0.024 x 0.084
``issue_data[13]`` input  M6    7.696    0.032 x 0.069
``issue_data[69]`` input  M4    7.788    0.024 x 0.084
``issue_data[68]`` input  M6    7.824    0.032 x 0.069
``issue_data[1]``  input  M4    7.884    0.024 x 0.084
``issue_data[41]`` input  M6    7.952    0.032 x 0.069
``issue_data[28]`` input  M4    7.980    0.024 x 0.084
``issue_data[8]``  input  M4    8.076    0.024 x 0.084
``issue_data[37]`` input  M6    8.080    0.032 x 0.069
``issue_data[63]`` input  M4    8.172    0.024 x 0.084
``issue_data[16]`` input  M4    8.652    0.024 x 0.084
``issue_data[53]`` input  M6    8.720    0.032 x 0.069
``issue_data[39]`` input  M4    8.748    0.024 x 0.084
``issue_data[29]`` input  M4    8.844    0.024 x 0.084
``issue_data[60]`` input  M6    8.848    0.032 x 0.069
``issue_data[30]`` input  M4    8.940    0.024 x 0.084
``issue_data[9]``  input  M6    8.976    0.032 x 0.069
``issue_data[70]`` input  M4    9.036    0.024 x 0.084
``issue_data[14]`` input  M4    9.708    0.024 x 0.084
``issue_data[48]`` input  M6    9.744    0.032 x 0.069
``issue_data[19]`` input  M4    9.804    0.024 x 0.084
``issue_data[50]`` input  M6    9.872    0.032 x 0.069
``issue_data[55]`` input  M4    9.900    0.024 x 0.084
``issue_data[15]`` input  M4    9.996    0.024 x 0.084
``issue_data[10]`` input  M4    10.188   0.024 x 0.084
``issue_data[44]`` input  M6    10.640   0.032 x 0.069
``issue_data[71]`` input  M4    10.668   0.024 x 0.084
``issue_data[54]`` input  M4    10.764   0.024 x 0.084
``issue_data[11]`` input  M6    10.768   0.032 x 0.069
``issue_data[46]`` input  M4    10.860   0.024 x 0.084
``issue_data[57]`` input  M4    10.956   0.024 x 0.084
``issue_data[66]`` input  M6    11.536   0.032 x 0.069
``issue_data[65]`` input  M6    11.664   0.032 x 0.069
``issue_data[58]`` input  M4    11.724   0.024 x 0.084
``issue_data[67]`` input  M6    11.792   0.032 x 0.069
``issue_data[51]`` input  M4    11.820   0.024 x 0.084
``issue_data[49]`` input  M4    11.916   0.024 x 0.084
``issue_data[62]`` input  M4    12.492   0.024 x 0.084
``issue_data[61]`` input  M6    12.560   0.032 x 0.069
``issue_data[59]`` input  M4    12.588   0.024 x 0.084
``issue_data[47]`` input  M4    12.684   0.024 x 0.084
``issue_data[64]`` input  M6    12.688   0.032 x 0.069
``issue_data[52]`` input  M4    12.780   0.024 x 0.084
``issue_data[45]`` input  M6    12.816   0.032 x 0.069
``issue_data[56]`` input  M4    12.876   0.024 x 0.084
``issue_valid``    input  M4    13.452   0.024 x 0.084
``issue_ready``    output M4    13.548   0.024 x 0.084
``cpl_data[61]``   output M4    45.420   0.024 x 0.084
``cpl_data[47]``   output M6    46.224   0.032 x 0.069
``cpl_data[58]``   output M4    46.284   0.024 x 0.084
``cpl_data[53]``   output M6    46.352   0.032 x 0.069
``cpl_data[56]``   output M4    46.380   0.024 x 0.084
``cpl_data[52]``   output M4    46.476   0.024 x 0.084
``cpl_data[57]``   output M4    47.052   0.024 x 0.084
``cpl_data[54]``   output M6    47.120   0.032 x 0.069
``cpl_data[48]``   output M6    47.248   0.032 x 0.069
``cpl_data[50]``   output M4    47.532   0.024 x 0.084
``cpl_data[46]``   output M4    48.492   0.024 x 0.084
``cpl_data[51]``   output M4    49.164   0.024 x 0.084
``cpl_data[55]``   output M6    49.168   0.032 x 0.069
``cpl_data[49]``   output M4    49.260   0.024 x 0.084
``cpl_data[59]``   output M6    52.368   0.032 x 0.069
``cpl_data[60]``   output M4    52.524   0.024 x 0.084
``cpl_data[62]``   output M4    52.716   0.024 x 0.084
``cpl_data[63]``   output M6    53.008   0.032 x 0.069
``cpl_data[15]``   output M6    55.312   0.032 x 0.069
``cpl_data[10]``   output M4    55.404   0.024 x 0.084
``cpl_data[11]``   output M6    55.440   0.032 x 0.069
``cpl_data[0]``    output M4    55.500   0.024 x 0.084
``cpl_data[13]``   output M6    55.568   0.032 x 0.069
``cpl_data[16]``   output M4    55.596   0.024 x 0.084
``cpl_data[24]``   output M4    55.692   0.024 x 0.084
``cpl_data[2]``    output M6    55.696   0.032 x 0.069
``cpl_data[19]``   output M4    55.788   0.024 x 0.084
``cpl_data[14]``   output M6    55.824   0.032 x 0.069
``cpl_data[18]``   output M4    55.884   0.024 x 0.084
``cpl_data[1]``    output M6    55.952   0.032 x 0.069
``cpl_data[12]``   output M4    55.980   0.024 x 0.084
``cpl_data[27]``   output M4    56.076   0.024 x 0.084
``cpl_data[26]``   output M6    56.080   0.032 x 0.069
``cpl_data[23]``   output M4    56.172   0.024 x 0.084
``cpl_data[3]``    output M6    56.208   0.032 x 0.069
``cpl_data[21]``   output M4    56.268   0.024 x 0.084
``cpl_data[5]``    output M6    56.336   0.032 x 0.069
``cpl_data[8]``    output M4    56.364   0.024 x 0.084
``cpl_data[28]``   output M4    56.460   0.024 x 0.084
``cpl_data[6]``    output M6    56.464   0.032 x 0.069
``cpl_data[29]``   output M4    56.556   0.024 x 0.084
``cpl_valid``      output M6    56.592   0.032 x 0.069
``cpl_ready``      input  M4    56.652   0.024 x 0.084
``cpl_data[31]``   output M6    56.720   0.032 x 0.069
``cpl_data[25]``   output M4    56.748   0.024 x 0.084
``cpl_data[22]``   output M4    56.844   0.024 x 0.084
``cpl_data[40]``   output M6    56.848   0.032 x 0.069
``cpl_data[4]``    output M4    56.940   0.024 x 0.084
``cpl_data[20]``   output M6    56.976   0.032 x 0.069
``cpl_data[45]``   output M4    57.036   0.024 x 0.084
``cpl_data[43]``   output M6    57.104   0.032 x 0.069
``cpl_data[7]``    output M4    57.132   0.024 x 0.084
``cpl_data[9]``    output M4    57.228   0.024 x 0.084
``cpl_data[33]``   output M6    57.232   0.032 x 0.069
``cpl_data[36]``   output M4    57.324   0.024 x 0.084
``cpl_data[32]``   output M6    57.360   0.032 x 0.069
``cpl_data[17]``   output M4    57.420   0.024 x 0.084
``cpl_data[34]``   output M6    57.488   0.032 x 0.069
``cpl_data[41]``   output M4    57.516   0.024 x 0.084
``cpl_data[42]``   output M4    57.612   0.024 x 0.084
``cpl_data[37]``   output M6    57.616   0.032 x 0.069
``cpl_data[44]``   output M4    57.708   0.024 x 0.084
``cpl_data[38]``   output M6    57.744   0.032 x 0.069
``cpl_data[30]``   output M4    57.804   0.024 x 0.084
``cpl_data[39]``   output M6    57.872   0.032 x 0.069
``cpl_data[35]``   output M4    57.900   0.024 x 0.084
================== ====== ===== ======== =============

East edge
~~~~~~~~~

================= ====== ===== ======== =============
pin               dir    layer position size
================= ====== ===== ======== =============
``desc_data[24]`` output M4    2.508    0.024 x 0.084
``desc_data[68]`` output M6    2.576    0.032 x 0.069
``desc_data[9]``  output M4    2.604    0.024 x 0.084
``desc_data[40]`` output M4    2.700    0.024 x 0.084
``desc_data[38]`` output M6    2.704    0.032 x 0.069
``desc_data[20]`` output M4    2.796    0.024 x 0.084
``desc_data[18]`` output M6    2.832    0.032 x 0.069
``desc_data[41]`` output M4    2.892    0.024 x 0.084
``desc_data[5]``  output M6    2.960    0.032 x 0.069
``desc_data[48]`` output M6    3.088    0.032 x 0.069
``desc_data[12]`` output M6    3.216    0.032 x 0.069
``desc_data[29]`` output M4    3.468    0.024 x 0.084
``credit_in[6]``  input  M6    3.472    0.032 x 0.069
``credit_in[5]``  input  M4    3.564    0.024 x 0.084
``credit_in[4]``  input  M6    3.600    0.032 x 0.069
``credit_in[44]`` input  M4    3.660    0.024 x 0.084
``credit_in[42]`` input  M6    3.728    0.032 x 0.069
``credit_in[37]`` input  M4    3.756    0.024 x 0.084
``credit_in[35]`` input  M4    3.852    0.024 x 0.084
``credit_in[32]`` input  M6    3.856    0.032 x 0.069
``credit_in[31]`` input  M4    3.948    0.024 x 0.084
``credit_in[2]``  input  M6    3.984    0.032 x 0.069
``credit_in[25]`` input  M4    4.044    0.024 x 0.084
``credit_in[21]`` input  M6    4.112    0.032 x 0.069
``credit_in[20]`` input  M4    4.140    0.024 x 0.084
``credit_in[1]``  input  M4    4.236    0.024 x 0.084
``credit_in[19]`` input  M6    4.240    0.032 x 0.069
``credit_in[18]`` input  M4    4.332    0.024 x 0.084
``credit_in[17]`` input  M6    4.368    0.032 x 0.069
``credit_in[16]`` input  M4    4.428    0.024 x 0.084
``credit_in[15]`` input  M6    4.496    0.032 x 0.069
``credit_in[14]`` input  M4    4.524    0.024 x 0.084
``credit_in[12]`` input  M4    4.620    0.024 x 0.084
``credit_in[11]`` input  M6    4.624    0.032 x 0.069
``credit_in[0]``  input  M4    4.716    0.024 x 0.084
``credit_in[24]`` input  M6    4.752    0.032 x 0.069
``credit_in[30]`` input  M4    4.812    0.024 x 0.084
``credit_in[36]`` input  M6    4.880    0.032 x 0.069
``credit_in[28]`` input  M4    4.908    0.024 x 0.084
``credit_in[23]`` input  M4    5.004    0.024 x 0.084
``credit_in[9]``  input  M6    5.008    0.032 x 0.069
``credit_in[47]`` input  M4    5.100    0.024 x 0.084
``credit_in[33]`` input  M6    5.136    0.032 x 0.069
``credit_in[27]`` input  M4    5.196    0.024 x 0.084
``credit_in[10]`` input  M6    5.264    0.032 x 0.069
``credit_in[13]`` input  M4    5.292    0.024 x 0.084
``credit_in[22]`` input  M4    5.388    0.024 x 0.084
``credit_in[26]`` input  M6    5.392    0.032 x 0.069
``credit_in[29]`` input  M4    5.484    0.024 x 0.084
``credit_in[34]`` input  M6    5.520    0.032 x 0.069
``credit_in[38]`` input  M4    5.580    0.024 x 0.084
``credit_in[39]`` input  M6    5.648    0.032 x 0.069
``credit_in[3]``  input  M4    5.676    0.024 x 0.084
``credit_in[40]`` input  M4    5.772    0.024 x 0.084
``credit_in[41]`` input  M6    5.776    0.032 x 0.069
``credit_in[43]`` input  M4    5.868    0.024 x 0.084
``credit_in[45]`` input  M6    5.904    0.032 x 0.069
``credit_in[46]`` input  M4    5.964    0.024 x 0.084
``credit_in[7]``  input  M6    6.032    0.032 x 0.069
``credit_in[8]``  input  M4    6.060    0.024 x 0.084
``desc_data[60]`` output M4    6.156    0.024 x 0.084
``desc_data[25]`` output M6    6.160    0.032 x 0.069
``desc_data[34]`` output M4    6.252    0.024 x 0.084
``desc_data[69]`` output M6    6.288    0.032 x 0.069
``desc_data[3]``  output M4    6.348    0.024 x 0.084
``ack_data[14]``  input  M4    6.444    0.024 x 0.084
``ack_data[1]``   input  M4    6.540    0.024 x 0.084
``ack_data[7]``   input  M6    6.544    0.032 x 0.069
``ack_data[0]``   input  M4    6.636    0.024 x 0.084
``desc_data[35]`` output M6    6.672    0.032 x 0.069
``desc_data[33]`` output M6    6.800    0.032 x 0.069
``desc_data[4]``  output M6    6.928    0.032 x 0.069
``desc_data[6]``  output M4    7.020    0.024 x 0.084
``ack_data[13]``  input  M6    7.056    0.032 x 0.069
``desc_data[30]`` output M4    7.116    0.024 x 0.084
``ack_data[2]``   input  M6    7.184    0.032 x 0.069
``ack_data[15]``  input  M4    7.308    0.024 x 0.084
``desc_data[83]`` output M6    7.312    0.032 x 0.069
``desc_data[63]`` output M4    7.404    0.024 x 0.084
``desc_data[26]`` output M6    7.440    0.032 x 0.069
``desc_data[22]`` output M4    7.500    0.024 x 0.084
``desc_data[65]`` output M6    7.568    0.032 x 0.069
``desc_data[45]`` output M4    7.692    0.024 x 0.084
``ack_data[3]``   input  M6    7.696    0.032 x 0.069
``ack_data[4]``   input  M4    7.884    0.024 x 0.084
``desc_data[81]`` output M6    7.952    0.032 x 0.069
``ack_data[5]``   input  M4    7.980    0.024 x 0.084
``desc_data[58]`` output M6    8.080    0.032 x 0.069
``ack_data[12]``  input  M4    8.172    0.024 x 0.084
``desc_data[37]`` output M6    8.208    0.032 x 0.069
``desc_data[66]`` output M4    8.268    0.024 x 0.084
``desc_data[64]`` output M6    8.336    0.032 x 0.069
``ack_data[6]``   input  M6    8.464    0.032 x 0.069
``desc_data[13]`` output M4    8.556    0.024 x 0.084
``desc_data[82]`` output M6    8.592    0.032 x 0.069
``desc_data[16]`` output M4    8.652    0.024 x 0.084
``desc_data[67]`` output M6    8.848    0.032 x 0.069
``desc_data[7]``  output M4    8.940    0.024 x 0.084
``ack_data[10]``  input  M6    8.976    0.032 x 0.069
``desc_data[31]`` output M4    9.036    0.024 x 0.084
``desc_data[19]`` output M6    9.104    0.032 x 0.069
``ack_data[9]``   input  M4    9.132    0.024 x 0.084
``ack_data[11]``  input  M4    9.228    0.024 x 0.084
``ack_data[8]``   input  M4    9.324    0.024 x 0.084
``desc_data[8]``  output M6    9.360    0.032 x 0.069
``desc_data[50]`` output M4    9.420    0.024 x 0.084
``desc_data[47]`` output M6    9.488    0.032 x 0.069
``desc_data[1]``  output M4    9.516    0.024 x 0.084
``desc_data[54]`` output M4    9.708    0.024 x 0.084
``desc_data[77]`` output M4    9.804    0.024 x 0.084
``desc_data[62]`` output M6    9.872    0.032 x 0.069
``desc_data[43]`` output M6    10.000   0.032 x 0.069
``desc_data[75]`` output M4    10.092   0.024 x 0.084
``desc_data[44]`` output M6    10.128   0.032 x 0.069
``desc_data[79]`` output M4    10.188   0.024 x 0.084
``desc_data[2]``  output M6    10.256   0.032 x 0.069
``ack_valid``     input  M4    10.284   0.024 x 0.084
``desc_data[61]`` output M6    10.384   0.032 x 0.069
``ack_ready``     output M4    10.476   0.024 x 0.084
``desc_valid``    output M4    10.572   0.024 x 0.084
``desc_data[57]`` output M4    10.764   0.024 x 0.084
``desc_ready``    input  M6    10.768   0.032 x 0.069
``desc_data[55]`` output M4    10.860   0.024 x 0.084
``desc_data[23]`` output M4    10.956   0.024 x 0.084
``desc_data[71]`` output M6    11.024   0.032 x 0.069
``desc_data[74]`` output M4    11.244   0.024 x 0.084
``desc_data[28]`` output M4    11.436   0.024 x 0.084
``desc_data[11]`` output M4    11.628   0.024 x 0.084
``desc_data[70]`` output M6    11.664   0.032 x 0.069
``desc_data[10]`` output M4    11.820   0.024 x 0.084
``desc_data[49]`` output M4    11.916   0.024 x 0.084
``desc_data[80]`` output M6    11.920   0.032 x 0.069
``desc_data[72]`` output M4    12.012   0.024 x 0.084
``desc_data[39]`` output M4    12.108   0.024 x 0.084
``desc_data[17]`` output M4    12.780   0.024 x 0.084
``desc_data[73]`` output M6    13.328   0.032 x 0.069
``desc_data[27]`` output M4    13.356   0.024 x 0.084
``desc_data[42]`` output M6    13.456   0.032 x 0.069
``desc_data[14]`` output M4    13.548   0.024 x 0.084
``desc_data[53]`` output M6    13.584   0.032 x 0.069
``desc_data[0]``  output M4    13.644   0.024 x 0.084
``desc_data[52]`` output M6    13.712   0.032 x 0.069
``desc_data[46]`` output M4    13.836   0.024 x 0.084
``desc_data[76]`` output M6    13.840   0.032 x 0.069
``desc_data[56]`` output M4    13.932   0.024 x 0.084
``desc_data[15]`` output M6    13.968   0.032 x 0.069
``desc_data[59]`` output M4    14.028   0.024 x 0.084
``desc_data[36]`` output M6    14.096   0.032 x 0.069
``desc_data[78]`` output M4    14.124   0.024 x 0.084
``desc_data[32]`` output M4    14.220   0.024 x 0.084
``desc_data[51]`` output M6    14.224   0.032 x 0.069
``desc_data[21]`` output M4    14.316   0.024 x 0.084
================= ====== ===== ======== =============

South edge
~~~~~~~~~~

================ ====== ===== ======== =============
pin              dir    layer position size
================ ====== ===== ======== =============
``ring_in[5]``   input  M5    201.708  0.024 x 0.084
``ring_in[7]``   input  M7    201.744  0.032 x 0.069
``ring_in[6]``   input  M5    201.804  0.024 x 0.084
``ring_in[4]``   input  M7    201.872  0.032 x 0.069
``ring_in[3]``   input  M5    201.900  0.024 x 0.084
``ring_in[0]``   input  M5    201.996  0.024 x 0.084
``ring_in[1]``   input  M7    202.000  0.032 x 0.069
``ring_in[2]``   input  M5    202.092  0.024 x 0.084
``ring_out[3]``  output M7    202.128  0.032 x 0.069
``ring_out[2]``  output M5    202.188  0.024 x 0.084
``ring_out[5]``  output M7    202.256  0.032 x 0.069
``ring_out[0]``  output M5    202.284  0.024 x 0.084
``ring_out[1]``  output M5    202.380  0.024 x 0.084
``ring_out[4]``  output M7    202.384  0.032 x 0.069
``ring_out[7]``  output M5    202.476  0.024 x 0.084
``ring_out[6]``  output M7    202.512  0.032 x 0.069
``ring_rst_n``   input  M5    202.572  0.024 x 0.084
``scan_in[0]``   input  M7    202.640  0.032 x 0.069
``scan_in[10]``  input  M5    202.668  0.024 x 0.084
``rst_n``        input  M5    202.764  0.024 x 0.084
``scan_mode``    input  M7    202.768  0.032 x 0.069
``scan_in[12]``  input  M5    202.860  0.024 x 0.084
``scan_in[13]``  input  M7    202.896  0.032 x 0.069
``scan_in[11]``  input  M5    202.956  0.024 x 0.084
``scan_in[14]``  input  M7    203.024  0.032 x 0.069
``scan_out[12]`` output M5    226.764  0.024 x 0.084
``scan_out[11]`` output M7    227.600  0.032 x 0.069
``scan_out[4]``  output M5    227.916  0.024 x 0.084
``scan_out[13]`` output M5    228.684  0.024 x 0.084
``scan_out[7]``  output M7    229.008  0.032 x 0.069
``scan_out[14]`` output M5    229.548  0.024 x 0.084
``scan_out[10]`` output M5    230.220  0.024 x 0.084
``scan_out[3]``  output M7    230.544  0.032 x 0.069
``clk``          input  M5    231.660  0.024 x 0.084
``scan_out[15]`` output M7    231.952  0.032 x 0.069
``scan_out[1]``  output M7    232.464  0.032 x 0.069
``ring_clk``     input  M5    232.668  0.024 x 0.084
``scan_out[9]``  output M5    233.196  0.024 x 0.084
``scan_out[2]``  output M7    233.488  0.032 x 0.069
``scan_out[6]``  output M5    234.060  0.024 x 0.084
``scan_out[8]``  output M5    234.732  0.024 x 0.084
``scan_out[5]``  output M7    235.280  0.032 x 0.069
``scan_out[0]``  output M5    235.692  0.024 x 0.084
``scan_en``      input  M5    245.388  0.024 x 0.084
``scan_in[15]``  input  M7    261.136  0.032 x 0.069
``scan_in[1]``   input  M5    261.228  0.024 x 0.084
``scan_in[2]``   input  M7    261.264  0.032 x 0.069
``scan_in[3]``   input  M5    261.324  0.024 x 0.084
``scan_in[4]``   input  M7    261.392  0.032 x 0.069
``scan_in[5]``   input  M5    261.420  0.024 x 0.084
``scan_in[6]``   input  M5    261.516  0.024 x 0.084
``scan_in[7]``   input  M7    261.520  0.032 x 0.069
``scan_in[8]``   input  M5    261.612  0.024 x 0.084
``scan_in[9]``   input  M7    261.648  0.032 x 0.069
================ ====== ===== ======== =============

Supply straps
~~~~~~~~~~~~~

Pins are the supply straps on the top layer; the layer below is an obstruction of the abstract. Each row is one strap, with its extent in um.

===== === =============== ========= ===== ===================
layer net in the abstract centre    width extent
===== === =============== ========= ===== ===================
M8    VSS obstruction     y 8.160   1.600 x 4.888 to 461.432
M8    VDD obstruction     y 20.160  1.600 x 10.888 to 455.432
M8    VSS obstruction     y 32.160  1.600 x 4.888 to 461.432
M8    VDD obstruction     y 44.160  1.600 x 10.888 to 455.432
M8    VSS obstruction     y 56.160  1.600 x 4.888 to 461.432
M8    VDD obstruction     y 68.160  1.600 x 10.888 to 455.432
M8    VSS obstruction     y 80.160  1.600 x 4.888 to 461.432
M8    VDD obstruction     y 92.160  1.600 x 10.888 to 455.432
M8    VSS obstruction     y 104.160 1.600 x 4.888 to 461.432
M9    VSS pin             x 8.160   1.600 y 2.151 to 113.679
M9    VDD pin             x 20.160  1.600 y 2.151 to 113.679
M9    VSS pin             x 32.160  1.600 y 2.151 to 113.679
M9    VDD pin             x 44.160  1.600 y 2.151 to 113.679
M9    VSS pin             x 56.160  1.600 y 2.151 to 113.679
M9    VDD pin             x 68.160  1.600 y 2.151 to 113.679
M9    VSS pin             x 80.160  1.600 y 2.151 to 113.679
M9    VDD pin             x 92.160  1.600 y 2.151 to 113.679
M9    VSS pin             x 104.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 116.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 128.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 140.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 152.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 164.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 176.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 188.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 200.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 212.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 224.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 236.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 248.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 260.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 272.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 284.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 296.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 308.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 320.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 332.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 344.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 356.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 368.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 380.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 392.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 404.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 416.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 428.160 1.600 y 2.151 to 113.679
M9    VSS pin             x 440.160 1.600 y 2.151 to 113.679
M9    VDD pin             x 452.160 1.600 y 2.151 to 113.679
===== === =============== ========= ===== ===================
