# Spare gates taken by the hold ECO, from the port's side to the registers. Written by make taken-list
# from the ECO's plan (build/hylia_drn/eco/plan.txt).
# port  spares
fe_group[22]	spare_8_10_buf0 spare_8_10_inv0 spare_8_10_inv1
fe_group[29]	spare_10_10_buf0
fe_group[307]	spare_9_10_buf0
fe_group[28]	spare_9_10_inv0 spare_9_10_inv1
fe_group[14]	spare_8_10_xor0
fe_group[148]	spare_9_10_xor0
fe_group[316]	spare_10_10_inv0 spare_10_10_inv1
fe_group[26]	spare_7_10_buf0
fe_group[102]	spare_9_9_buf0
fe_group[226]	spare_9_9_inv0 spare_9_9_inv1
fe_group[249]	spare_11_10_buf0
fe_group[365]	spare_16_9_buf0
fe_group[241]	spare_11_10_inv0 spare_11_10_inv1
fe_group[250]	spare_11_10_xor0
fe_group[107]	spare_7_10_inv0 spare_7_10_inv1
fe_group[251]	spare_12_10_buf0
fe_group[17]	spare_7_10_xor0
fe_group[126]	spare_7_9_buf0
rdr_target[8]	spare_14_6_buf0
rdr_target[7]	spare_14_6_inv0 spare_14_6_inv1
