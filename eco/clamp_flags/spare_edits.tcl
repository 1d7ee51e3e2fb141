# Release 1.4's edits on release 1.3's routed database, as pins put onto nets (instance, pin, net).
# Each new register is a spare scan flip-flop whose scan mux serves as its load enable (SE), with its
# input on SI and its own output, turned by a spare inverter, on D. The flops are outside the chains.
# Word 9 is read where index 9 wins the result mux's priority (_037360_ is its complement), as the
# higher words of group 0, which read 0, take precedence over it.
set net_connections {
  {spare_c22_sdff_0 CLK clknet_leaf_0__015604_}
  {spare_c22_sdff_0 SE  net3205}
  {spare_c22_sdff_0 SI  _029395_}
  {spare_c22_sdff_0 QN  eco_clamp_1_n}
  {spare_c22_inv_0  A   eco_clamp_1_n}
  {spare_c22_inv_0  Y   eco_clamp_1}
  {spare_c22_sdff_0 D   eco_clamp_1}

  {spare_c22_sdff_1 CLK clknet_leaf_0__015604_}
  {spare_c22_sdff_1 SE  _027228_}
  {spare_c22_sdff_1 SI  _029395_}
  {spare_c22_sdff_1 QN  eco_clamp_2_n}
  {spare_c22_inv_1  A   eco_clamp_2_n}
  {spare_c22_inv_1  Y   eco_clamp_2}
  {spare_c22_sdff_1 D   eco_clamp_2}

  {spare_c20_sdff_0 CLK clknet_leaf_2__015604_}
  {spare_c20_sdff_0 SE  net4261}
  {spare_c20_sdff_0 SI  eco_clamp_1}
  {spare_c20_sdff_0 QN  eco_flag_0_n}
  {spare_c20_inv_1  A   eco_flag_0_n}
  {spare_c20_inv_1  Y   eco_flag_0}
  {spare_c20_sdff_0 D   eco_flag_0}

  {spare_c20_sdff_1 CLK clknet_leaf_2__015604_}
  {spare_c20_sdff_1 SE  net4261}
  {spare_c20_sdff_1 SI  eco_clamp_2}
  {spare_c20_sdff_1 QN  eco_flag_1_n}
  {spare_c20_nor2_0 A   eco_flag_1_n}
  {spare_c20_nor2_0 Y   eco_flag_1}
  {spare_c20_sdff_1 D   eco_flag_1}

  {spare_c25_sdff_0 CLK clknet_leaf_4__015604_}
  {spare_c25_sdff_0 SE  net4261}
  {spare_c25_sdff_0 SI  _029395_}
  {spare_c25_sdff_0 QN  eco_flag_2_n}
  {spare_c25_inv_0  A   eco_flag_2_n}
  {spare_c25_inv_0  Y   eco_flag_2}
  {spare_c25_sdff_0 D   eco_flag_2}

  {spare_c20_nor2_1 A   _037360_}
  {spare_c20_nor2_1 Y   eco_word9_select}

  {_097211_         Y   eco_word9_0}
  {spare_c20_mux2_0 A1  eco_word9_0}
  {spare_c20_mux2_0 A2  spare_c20_hi}
  {spare_c20_mux2_0 B1  eco_word9_select}
  {spare_c20_mux2_0 B2  eco_flag_0}
  {spare_c20_mux2_0 Y   _051341_}

  {_103960_          Y  eco_word9_1}
  {spare_c20_aoi21_0 A1 eco_word9_select}
  {spare_c20_aoi21_0 A2 eco_flag_1}
  {spare_c20_aoi21_0 B  eco_word9_1}
  {spare_c20_aoi21_0 Y  eco_word9_1_n}
  {spare_c20_inv_0   A  eco_word9_1_n}
  {spare_c20_inv_0   Y  _058658_}

  {_097214_          Y  eco_word9_2}
  {spare_c20_aoi22_0 A1 eco_word9_select}
  {spare_c20_aoi22_0 A2 eco_flag_2}
  {spare_c20_aoi22_0 B1 eco_word9_2}
  {spare_c20_aoi22_0 B2 spare_c20_hi}
  {spare_c20_aoi22_0 Y  eco_word9_2_n}
  {spare_c20_nand2_0 A  eco_word9_2_n}
  {spare_c20_nand2_0 B  spare_c20_hi}
  {spare_c20_nand2_0 Y  _051344_}
}
