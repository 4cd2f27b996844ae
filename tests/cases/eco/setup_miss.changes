# Trial list for the bank's ECO stage: the inverter that drives nine loads
# on the worst register path is made the smallest, so repair must mend it
resize   _14214_   INVxp33_ASAP7_75t_R
