# Trial list for the bank's ECO stage: one change of each kind
resize   _14167_   INVx2_ASAP7_75t_R
buffer   _00001_   BUFx2_ASAP7_75t_R
reroute  result_free_slot_0[0]
