.. Written by flow/pin_table.py from frondelite_ct.lef and straps.rpt (make pin-table); do not edit.

The tables below are taken from an abstract of 463.32 x 115.83 um. Positions are the centre of each pin shape along its edge, in um from the south-west corner of the block, and a shape's size is given across and into the edge.

Summary
~~~~~~~

===== ==== ================= ==================
edge  pins layers (pins)     span (um)
===== ==== ================= ==================
west  188  M4 (104), M6 (84) 29.072 to 57.900
east  152  M4 (88), M6 (64)  29.292 to 40.592
south 54   M5 (29), M7 (25)  201.708 to 261.648
north 0    none              none
===== ==== ================= ==================

West edge
~~~~~~~~~

================== ====== ===== ======== =============
pin                dir    layer position size
================== ====== ===== ======== =============
``cpl_data[61]``   output M6    29.072   0.032 x 0.069
``issue_data[67]`` input  M4    31.788   0.024 x 0.084
``issue_data[62]`` input  M4    31.884   0.024 x 0.084
``issue_data[48]`` input  M6    31.888   0.032 x 0.069
``issue_data[19]`` input  M4    31.980   0.024 x 0.084
``issue_data[27]`` input  M6    32.016   0.032 x 0.069
``issue_data[54]`` input  M4    32.076   0.024 x 0.084
``issue_data[39]`` input  M4    32.364   0.024 x 0.084
``issue_data[50]`` input  M6    32.400   0.032 x 0.069
``issue_data[43]`` input  M4    32.460   0.024 x 0.084
``issue_data[40]`` input  M4    32.556   0.024 x 0.084
``issue_data[30]`` input  M4    32.652   0.024 x 0.084
``issue_data[64]`` input  M6    32.656   0.032 x 0.069
``issue_valid``    input  M4    32.940   0.024 x 0.084
``issue_data[45]`` input  M6    33.040   0.032 x 0.069
``issue_ready``    output M4    33.132   0.024 x 0.084
``issue_data[22]`` input  M6    33.168   0.032 x 0.069
``issue_data[33]`` input  M4    33.228   0.024 x 0.084
``issue_data[32]`` input  M6    33.296   0.032 x 0.069
``issue_data[13]`` input  M4    33.324   0.024 x 0.084
``issue_data[71]`` input  M4    33.516   0.024 x 0.084
``issue_data[56]`` input  M6    33.680   0.032 x 0.069
``issue_data[11]`` input  M4    33.804   0.024 x 0.084
``credit_out[32]`` output M6    33.808   0.032 x 0.069
``issue_data[18]`` input  M4    33.900   0.024 x 0.084
``issue_data[65]`` input  M6    33.936   0.032 x 0.069
``issue_data[16]`` input  M4    33.996   0.024 x 0.084
``credit_out[30]`` output M6    34.064   0.032 x 0.069
``issue_data[25]`` input  M4    34.092   0.024 x 0.084
``credit_out[43]`` output M4    34.188   0.024 x 0.084
``credit_out[28]`` output M6    34.192   0.032 x 0.069
``credit_out[23]`` output M4    34.284   0.024 x 0.084
``credit_out[6]``  output M6    34.320   0.032 x 0.069
``credit_out[42]`` output M4    34.380   0.024 x 0.084
``credit_out[31]`` output M6    34.448   0.032 x 0.069
``credit_out[12]`` output M4    34.476   0.024 x 0.084
``credit_out[39]`` output M4    34.572   0.024 x 0.084
``credit_out[15]`` output M6    34.576   0.032 x 0.069
``credit_out[9]``  output M4    34.668   0.024 x 0.084
``credit_out[7]``  output M6    34.704   0.032 x 0.069
``credit_out[26]`` output M4    34.764   0.024 x 0.084
``credit_out[0]``  output M6    34.832   0.032 x 0.069
``credit_out[17]`` output M4    34.860   0.024 x 0.084
``credit_out[44]`` output M4    34.956   0.024 x 0.084
``credit_out[13]`` output M6    34.960   0.032 x 0.069
``credit_out[22]`` output M4    35.052   0.024 x 0.084
``credit_out[20]`` output M6    35.088   0.032 x 0.069
``credit_out[18]`` output M4    35.148   0.024 x 0.084
``credit_out[8]``  output M6    35.216   0.032 x 0.069
``credit_out[40]`` output M4    35.244   0.024 x 0.084
``credit_out[4]``  output M4    35.340   0.024 x 0.084
``credit_out[37]`` output M6    35.344   0.032 x 0.069
``credit_out[3]``  output M4    35.436   0.024 x 0.084
``credit_out[25]`` output M6    35.472   0.032 x 0.069
``credit_out[16]`` output M4    35.532   0.024 x 0.084
``credit_out[36]`` output M6    35.600   0.032 x 0.069
``credit_out[19]`` output M4    35.628   0.024 x 0.084
``credit_out[27]`` output M4    35.724   0.024 x 0.084
``credit_out[5]``  output M6    35.728   0.032 x 0.069
``credit_out[11]`` output M4    35.820   0.024 x 0.084
``credit_out[34]`` output M6    35.856   0.032 x 0.069
``credit_out[2]``  output M4    35.916   0.024 x 0.084
``credit_out[45]`` output M6    35.984   0.032 x 0.069
``credit_out[10]`` output M4    36.012   0.024 x 0.084
``credit_out[1]``  output M4    36.108   0.024 x 0.084
``credit_out[47]`` output M6    36.112   0.032 x 0.069
``credit_out[21]`` output M4    36.204   0.024 x 0.084
``credit_out[29]`` output M6    36.240   0.032 x 0.069
``credit_out[38]`` output M4    36.300   0.024 x 0.084
``credit_out[46]`` output M6    36.368   0.032 x 0.069
``credit_out[33]`` output M4    36.396   0.024 x 0.084
``credit_out[14]`` output M4    36.492   0.024 x 0.084
``credit_out[35]`` output M6    36.496   0.032 x 0.069
``credit_out[41]`` output M4    36.588   0.024 x 0.084
``credit_out[24]`` output M6    36.624   0.032 x 0.069
``issue_data[34]`` input  M4    36.684   0.024 x 0.084
``issue_data[2]``  input  M6    36.752   0.032 x 0.069
``issue_data[51]`` input  M4    36.780   0.024 x 0.084
``issue_data[24]`` input  M4    36.876   0.024 x 0.084
``issue_data[26]`` input  M4    36.972   0.024 x 0.084
``issue_data[8]``  input  M6    37.008   0.032 x 0.069
``issue_data[28]`` input  M4    37.068   0.024 x 0.084
``issue_data[29]`` input  M6    37.136   0.032 x 0.069
``issue_data[20]`` input  M6    37.520   0.032 x 0.069
``issue_data[37]`` input  M4    37.644   0.024 x 0.084
``issue_data[58]`` input  M6    37.648   0.032 x 0.069
``issue_data[57]`` input  M4    37.740   0.024 x 0.084
``issue_data[7]``  input  M6    37.776   0.032 x 0.069
``issue_data[9]``  input  M6    37.904   0.032 x 0.069
``issue_data[38]`` input  M4    37.932   0.024 x 0.084
``issue_data[10]`` input  M6    38.032   0.032 x 0.069
``issue_data[23]`` input  M4    38.220   0.024 x 0.084
``issue_data[60]`` input  M6    38.544   0.032 x 0.069
``issue_data[59]`` input  M6    38.672   0.032 x 0.069
``issue_data[21]`` input  M4    38.700   0.024 x 0.084
``issue_data[66]`` input  M4    38.796   0.024 x 0.084
``issue_data[63]`` input  M6    38.800   0.032 x 0.069
``issue_data[14]`` input  M4    38.892   0.024 x 0.084
``issue_data[42]`` input  M6    38.928   0.032 x 0.069
``issue_data[44]`` input  M6    39.440   0.032 x 0.069
``issue_data[55]`` input  M4    39.468   0.024 x 0.084
``issue_data[53]`` input  M4    39.564   0.024 x 0.084
``issue_data[36]`` input  M6    39.568   0.032 x 0.069
``issue_data[1]``  input  M6    39.824   0.032 x 0.069
``issue_data[0]``  input  M4    39.852   0.024 x 0.084
``issue_data[52]`` input  M4    40.044   0.024 x 0.084
``issue_data[49]`` input  M4    40.332   0.024 x 0.084
``issue_data[17]`` input  M6    40.464   0.032 x 0.069
``issue_data[46]`` input  M4    40.524   0.024 x 0.084
``issue_data[3]``  input  M6    40.592   0.032 x 0.069
``issue_data[69]`` input  M4    40.620   0.024 x 0.084
``issue_data[6]``  input  M4    40.716   0.024 x 0.084
``issue_data[31]`` input  M6    40.720   0.032 x 0.069
``issue_data[15]`` input  M6    40.976   0.032 x 0.069
``issue_data[61]`` input  M6    41.232   0.032 x 0.069
``issue_data[68]`` input  M4    41.292   0.024 x 0.084
``issue_data[70]`` input  M6    41.360   0.032 x 0.069
``issue_data[47]`` input  M4    41.388   0.024 x 0.084
``issue_data[41]`` input  M4    41.484   0.024 x 0.084
``issue_data[12]`` input  M6    41.488   0.032 x 0.069
``issue_data[35]`` input  M4    41.580   0.024 x 0.084
``issue_data[4]``  input  M6    41.616   0.032 x 0.069
``issue_data[5]``  input  M4    41.676   0.024 x 0.084
``cpl_data[57]``   output M6    48.656   0.032 x 0.069
``cpl_data[56]``   output M4    48.780   0.024 x 0.084
``cpl_data[50]``   output M6    48.784   0.032 x 0.069
``cpl_data[54]``   output M4    48.876   0.024 x 0.084
``cpl_data[58]``   output M6    48.912   0.032 x 0.069
``cpl_data[53]``   output M4    48.972   0.024 x 0.084
``cpl_data[52]``   output M6    49.424   0.032 x 0.069
``cpl_data[49]``   output M4    49.932   0.024 x 0.084
``cpl_data[47]``   output M6    50.448   0.032 x 0.069
``cpl_data[51]``   output M6    50.704   0.032 x 0.069
``cpl_data[48]``   output M4    51.660   0.024 x 0.084
``cpl_data[46]``   output M6    51.728   0.032 x 0.069
``cpl_data[59]``   output M4    52.332   0.024 x 0.084
``cpl_data[55]``   output M6    52.624   0.032 x 0.069
``cpl_data[60]``   output M4    52.812   0.024 x 0.084
``cpl_data[62]``   output M4    52.908   0.024 x 0.084
``cpl_data[63]``   output M4    53.292   0.024 x 0.084
``cpl_data[10]``   output M6    55.312   0.032 x 0.069
``cpl_data[0]``    output M4    55.404   0.024 x 0.084
``cpl_data[15]``   output M6    55.440   0.032 x 0.069
``cpl_data[11]``   output M4    55.500   0.024 x 0.084
``cpl_data[14]``   output M6    55.568   0.032 x 0.069
``cpl_data[18]``   output M4    55.596   0.024 x 0.084
``cpl_data[19]``   output M4    55.692   0.024 x 0.084
``cpl_data[21]``   output M6    55.696   0.032 x 0.069
``cpl_data[12]``   output M4    55.788   0.024 x 0.084
``cpl_data[16]``   output M6    55.824   0.032 x 0.069
``cpl_data[2]``    output M4    55.884   0.024 x 0.084
``cpl_data[1]``    output M6    55.952   0.032 x 0.069
``cpl_data[13]``   output M4    55.980   0.024 x 0.084
``cpl_data[20]``   output M4    56.076   0.024 x 0.084
``cpl_data[27]``   output M6    56.080   0.032 x 0.069
``cpl_data[24]``   output M4    56.172   0.024 x 0.084
``cpl_data[17]``   output M6    56.208   0.032 x 0.069
``cpl_data[26]``   output M4    56.268   0.024 x 0.084
``cpl_data[22]``   output M6    56.336   0.032 x 0.069
``cpl_data[3]``    output M4    56.364   0.024 x 0.084
``cpl_data[35]``   output M4    56.460   0.024 x 0.084
``cpl_data[6]``    output M6    56.464   0.032 x 0.069
``cpl_data[5]``    output M4    56.556   0.024 x 0.084
``cpl_data[4]``    output M6    56.592   0.032 x 0.069
``cpl_data[9]``    output M4    56.652   0.024 x 0.084
``cpl_data[8]``    output M6    56.720   0.032 x 0.069
``cpl_data[23]``   output M4    56.748   0.024 x 0.084
``cpl_data[42]``   output M4    56.844   0.024 x 0.084
``cpl_data[39]``   output M6    56.848   0.032 x 0.069
``cpl_data[28]``   output M4    56.940   0.024 x 0.084
``cpl_data[7]``    output M6    56.976   0.032 x 0.069
``cpl_data[29]``   output M4    57.036   0.024 x 0.084
``cpl_data[30]``   output M6    57.104   0.032 x 0.069
``cpl_data[40]``   output M4    57.132   0.024 x 0.084
``cpl_data[45]``   output M4    57.228   0.024 x 0.084
``cpl_data[38]``   output M6    57.232   0.032 x 0.069
``cpl_data[25]``   output M4    57.324   0.024 x 0.084
``cpl_data[44]``   output M6    57.360   0.032 x 0.069
``cpl_data[31]``   output M4    57.420   0.024 x 0.084
``cpl_data[36]``   output M6    57.488   0.032 x 0.069
``cpl_data[41]``   output M4    57.516   0.024 x 0.084
``cpl_data[33]``   output M4    57.612   0.024 x 0.084
``cpl_valid``      output M6    57.616   0.032 x 0.069
``cpl_data[37]``   output M4    57.708   0.024 x 0.084
``cpl_data[34]``   output M6    57.744   0.032 x 0.069
``cpl_data[43]``   output M4    57.804   0.024 x 0.084
``cpl_data[32]``   output M6    57.872   0.032 x 0.069
``cpl_ready``      input  M4    57.900   0.024 x 0.084
================== ====== ===== ======== =============

East edge
~~~~~~~~~

================= ====== ===== ======== =============
pin               dir    layer position size
================= ====== ===== ======== =============
``desc_data[11]`` output M4    29.292   0.024 x 0.084
``desc_data[38]`` output M6    29.328   0.032 x 0.069
``desc_data[16]`` output M4    29.388   0.024 x 0.084
``desc_data[75]`` output M6    29.456   0.032 x 0.069
``desc_data[37]`` output M4    29.484   0.024 x 0.084
``desc_data[43]`` output M4    29.580   0.024 x 0.084
``desc_data[34]`` output M6    29.584   0.032 x 0.069
``desc_data[59]`` output M4    29.676   0.024 x 0.084
``desc_data[4]``  output M6    29.712   0.032 x 0.069
``desc_data[57]`` output M4    29.772   0.024 x 0.084
``desc_data[48]`` output M6    29.968   0.032 x 0.069
``desc_data[80]`` output M4    30.060   0.024 x 0.084
``desc_data[5]``  output M6    30.096   0.032 x 0.069
``desc_data[33]`` output M4    30.156   0.024 x 0.084
``desc_data[28]`` output M6    30.224   0.032 x 0.069
``desc_data[2]``  output M4    30.252   0.024 x 0.084
``desc_data[61]`` output M4    30.348   0.024 x 0.084
``desc_data[22]`` output M6    30.352   0.032 x 0.069
``desc_data[58]`` output M6    30.736   0.032 x 0.069
``desc_data[54]`` output M4    31.116   0.024 x 0.084
``desc_data[51]`` output M4    31.212   0.024 x 0.084
``desc_data[45]`` output M6    31.376   0.032 x 0.069
``desc_data[82]`` output M4    31.404   0.024 x 0.084
``desc_data[71]`` output M4    31.500   0.024 x 0.084
``desc_data[19]`` output M4    31.596   0.024 x 0.084
``desc_data[7]``  output M6    31.632   0.032 x 0.069
``desc_data[26]`` output M4    31.692   0.024 x 0.084
``desc_data[18]`` output M4    31.788   0.024 x 0.084
``desc_data[32]`` output M6    31.888   0.032 x 0.069
``desc_data[62]`` output M4    31.980   0.024 x 0.084
``desc_data[20]`` output M4    32.076   0.024 x 0.084
``desc_ready``    input  M4    32.172   0.024 x 0.084
``desc_valid``    output M4    32.268   0.024 x 0.084
``ack_data[3]``   input  M6    32.272   0.032 x 0.069
``ack_data[1]``   input  M4    32.364   0.024 x 0.084
``ack_data[15]``  input  M6    32.400   0.032 x 0.069
``ack_data[7]``   input  M4    32.460   0.024 x 0.084
``desc_data[56]`` output M6    32.528   0.032 x 0.069
``ack_data[4]``   input  M4    32.556   0.024 x 0.084
``desc_data[8]``  output M4    32.652   0.024 x 0.084
``desc_data[40]`` output M6    32.656   0.032 x 0.069
``desc_data[81]`` output M4    32.844   0.024 x 0.084
``desc_data[39]`` output M4    32.940   0.024 x 0.084
``desc_data[50]`` output M6    33.040   0.032 x 0.069
``ack_data[14]``  input  M4    33.132   0.024 x 0.084
``ack_data[6]``   input  M6    33.168   0.032 x 0.069
``desc_data[67]`` output M4    33.228   0.024 x 0.084
``desc_data[65]`` output M6    33.296   0.032 x 0.069
``ack_data[12]``  input  M4    33.324   0.024 x 0.084
``desc_data[13]`` output M4    33.420   0.024 x 0.084
``desc_data[60]`` output M4    33.516   0.024 x 0.084
``desc_data[30]`` output M6    33.552   0.032 x 0.069
``desc_data[72]`` output M4    33.612   0.024 x 0.084
``ack_data[5]``   input  M4    33.804   0.024 x 0.084
``desc_data[21]`` output M6    33.808   0.032 x 0.069
``desc_data[42]`` output M6    33.936   0.032 x 0.069
``ack_data[0]``   input  M4    33.996   0.024 x 0.084
``ack_data[2]``   input  M6    34.064   0.032 x 0.069
``desc_data[76]`` output M4    34.092   0.024 x 0.084
``desc_data[3]``  output M4    34.188   0.024 x 0.084
``desc_data[52]`` output M6    34.192   0.032 x 0.069
``ack_data[13]``  input  M4    34.284   0.024 x 0.084
``desc_data[78]`` output M6    34.448   0.032 x 0.069
``ack_data[11]``  input  M4    34.476   0.024 x 0.084
``desc_data[47]`` output M4    34.572   0.024 x 0.084
``ack_data[10]``  input  M6    34.576   0.032 x 0.069
``ack_data[8]``   input  M4    34.668   0.024 x 0.084
``ack_data[9]``   input  M6    34.704   0.032 x 0.069
``desc_data[9]``  output M4    34.764   0.024 x 0.084
``credit_in[19]`` input  M6    34.832   0.032 x 0.069
``credit_in[11]`` input  M4    34.860   0.024 x 0.084
``credit_in[26]`` input  M4    34.956   0.024 x 0.084
``credit_in[17]`` input  M6    34.960   0.032 x 0.069
``credit_in[21]`` input  M4    35.052   0.024 x 0.084
``credit_in[0]``  input  M6    35.088   0.032 x 0.069
``credit_in[12]`` input  M4    35.148   0.024 x 0.084
``credit_in[14]`` input  M6    35.216   0.032 x 0.069
``credit_in[42]`` input  M4    35.244   0.024 x 0.084
``credit_in[9]``  input  M4    35.340   0.024 x 0.084
``credit_in[46]`` input  M6    35.344   0.032 x 0.069
``credit_in[25]`` input  M4    35.436   0.024 x 0.084
``credit_in[23]`` input  M6    35.472   0.032 x 0.069
``credit_in[22]`` input  M4    35.532   0.024 x 0.084
``credit_in[7]``  input  M6    35.600   0.032 x 0.069
``credit_in[38]`` input  M4    35.628   0.024 x 0.084
``credit_in[15]`` input  M4    35.724   0.024 x 0.084
``credit_in[2]``  input  M6    35.728   0.032 x 0.069
``credit_in[28]`` input  M4    35.820   0.024 x 0.084
``credit_in[39]`` input  M6    35.856   0.032 x 0.069
``credit_in[13]`` input  M4    35.916   0.024 x 0.084
``credit_in[1]``  input  M6    35.984   0.032 x 0.069
``credit_in[31]`` input  M4    36.012   0.024 x 0.084
``credit_in[4]``  input  M4    36.108   0.024 x 0.084
``credit_in[43]`` input  M6    36.112   0.032 x 0.069
``credit_in[20]`` input  M4    36.204   0.024 x 0.084
``credit_in[35]`` input  M6    36.240   0.032 x 0.069
``credit_in[36]`` input  M4    36.300   0.024 x 0.084
``credit_in[34]`` input  M6    36.368   0.032 x 0.069
``credit_in[18]`` input  M4    36.396   0.024 x 0.084
``credit_in[6]``  input  M4    36.492   0.024 x 0.084
``credit_in[16]`` input  M6    36.496   0.032 x 0.069
``credit_in[37]`` input  M4    36.588   0.024 x 0.084
``credit_in[8]``  input  M6    36.624   0.032 x 0.069
``credit_in[10]`` input  M4    36.684   0.024 x 0.084
``credit_in[30]`` input  M6    36.752   0.032 x 0.069
``credit_in[5]``  input  M4    36.780   0.024 x 0.084
``credit_in[41]`` input  M4    36.876   0.024 x 0.084
``credit_in[3]``  input  M6    36.880   0.032 x 0.069
``credit_in[24]`` input  M4    36.972   0.024 x 0.084
``credit_in[44]`` input  M6    37.008   0.032 x 0.069
``credit_in[47]`` input  M4    37.068   0.024 x 0.084
``credit_in[29]`` input  M6    37.136   0.032 x 0.069
``credit_in[27]`` input  M4    37.164   0.024 x 0.084
``credit_in[32]`` input  M4    37.260   0.024 x 0.084
``credit_in[33]`` input  M6    37.264   0.032 x 0.069
``credit_in[40]`` input  M4    37.356   0.024 x 0.084
``credit_in[45]`` input  M6    37.392   0.032 x 0.069
``ack_valid``     input  M4    37.548   0.024 x 0.084
``ack_ready``     output M4    37.740   0.024 x 0.084
``desc_data[64]`` output M6    37.776   0.032 x 0.069
``desc_data[63]`` output M4    37.836   0.024 x 0.084
``desc_data[29]`` output M6    37.904   0.032 x 0.069
``desc_data[55]`` output M6    38.032   0.032 x 0.069
``desc_data[15]`` output M4    38.124   0.024 x 0.084
``desc_data[23]`` output M6    38.160   0.032 x 0.069
``desc_data[66]`` output M4    38.316   0.024 x 0.084
``desc_data[77]`` output M4    38.412   0.024 x 0.084
``desc_data[44]`` output M6    38.416   0.032 x 0.069
``desc_data[83]`` output M4    38.508   0.024 x 0.084
``desc_data[14]`` output M6    38.544   0.032 x 0.069
``desc_data[36]`` output M6    38.672   0.032 x 0.069
``desc_data[12]`` output M4    38.700   0.024 x 0.084
``desc_data[41]`` output M4    38.988   0.024 x 0.084
``desc_data[46]`` output M6    39.312   0.032 x 0.069
``desc_data[24]`` output M6    39.440   0.032 x 0.069
``desc_data[0]``  output M4    39.468   0.024 x 0.084
``desc_data[10]`` output M6    39.568   0.032 x 0.069
``desc_data[6]``  output M4    39.660   0.024 x 0.084
``desc_data[79]`` output M6    39.696   0.032 x 0.069
``desc_data[27]`` output M4    39.756   0.024 x 0.084
``desc_data[69]`` output M6    39.824   0.032 x 0.069
``desc_data[53]`` output M4    39.852   0.024 x 0.084
``desc_data[73]`` output M4    39.948   0.024 x 0.084
``desc_data[49]`` output M6    39.952   0.032 x 0.069
``desc_data[1]``  output M4    40.140   0.024 x 0.084
``desc_data[31]`` output M4    40.236   0.024 x 0.084
``desc_data[35]`` output M4    40.332   0.024 x 0.084
``desc_data[25]`` output M6    40.336   0.032 x 0.069
``desc_data[17]`` output M4    40.428   0.024 x 0.084
``desc_data[70]`` output M6    40.464   0.032 x 0.069
``desc_data[68]`` output M4    40.524   0.024 x 0.084
``desc_data[74]`` output M6    40.592   0.032 x 0.069
================= ====== ===== ======== =============

South edge
~~~~~~~~~~

================ ====== ===== ======== =============
pin              dir    layer position size
================ ====== ===== ======== =============
``ring_in[7]``   input  M5    201.708  0.024 x 0.084
``ring_in[5]``   input  M7    201.744  0.032 x 0.069
``ring_in[6]``   input  M5    201.804  0.024 x 0.084
``ring_in[4]``   input  M7    201.872  0.032 x 0.069
``ring_out[3]``  output M5    201.900  0.024 x 0.084
``ring_out[4]``  output M5    201.996  0.024 x 0.084
``ring_out[1]``  output M7    202.000  0.032 x 0.069
``ring_out[6]``  output M5    202.092  0.024 x 0.084
``ring_in[0]``   input  M7    202.128  0.032 x 0.069
``ring_in[3]``   input  M5    202.188  0.024 x 0.084
``ring_in[1]``   input  M7    202.256  0.032 x 0.069
``ring_in[2]``   input  M5    202.284  0.024 x 0.084
``ring_out[7]``  output M5    202.380  0.024 x 0.084
``ring_out[5]``  output M7    202.384  0.032 x 0.069
``ring_out[0]``  output M5    202.476  0.024 x 0.084
``ring_out[2]``  output M7    202.512  0.032 x 0.069
``ring_rst_n``   input  M5    202.572  0.024 x 0.084
``scan_in[0]``   input  M7    202.640  0.032 x 0.069
``scan_in[10]``  input  M5    202.668  0.024 x 0.084
``scan_mode``    input  M5    202.764  0.024 x 0.084
``rst_n``        input  M7    202.768  0.032 x 0.069
``scan_in[12]``  input  M5    202.860  0.024 x 0.084
``scan_in[13]``  input  M7    202.896  0.032 x 0.069
``scan_in[11]``  input  M5    202.956  0.024 x 0.084
``scan_in[14]``  input  M7    203.024  0.032 x 0.069
``scan_out[12]`` output M5    227.436  0.024 x 0.084
``scan_out[11]`` output M7    227.600  0.032 x 0.069
``scan_out[4]``  output M5    227.724  0.024 x 0.084
``scan_out[13]`` output M7    228.112  0.032 x 0.069
``scan_out[7]``  output M7    228.368  0.032 x 0.069
``scan_out[14]`` output M7    228.624  0.032 x 0.069
``scan_out[10]`` output M5    228.780  0.024 x 0.084
``scan_out[3]``  output M5    228.972  0.024 x 0.084
``clk``          input  M5    231.660  0.024 x 0.084
``scan_out[15]`` output M7    231.824  0.032 x 0.069
``scan_out[1]``  output M7    231.952  0.032 x 0.069
``scan_out[9]``  output M7    232.336  0.032 x 0.069
``ring_clk``     input  M5    232.668  0.024 x 0.084
``scan_out[2]``  output M5    232.716  0.024 x 0.084
``scan_out[6]``  output M5    233.388  0.024 x 0.084
``scan_out[8]``  output M5    234.156  0.024 x 0.084
``scan_out[5]``  output M7    234.896  0.032 x 0.069
``scan_out[0]``  output M5    235.308  0.024 x 0.084
``scan_en``      input  M7    245.136  0.032 x 0.069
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
