# A change list with a misspelt verb, which the stage must refuse
resize   _14167_   INVx2_ASAP7_75t_R
resise   _14168_   INVx2_ASAP7_75t_R
