# ----------------------------------------------------------------------------
# pra_top_6bank.changes  Hold margin at bank 0's scan inputs
# ----------------------------------------------------------------------------
# Chains 0 to 3 enter bank 0 a few um from their west pins, and sign-off
# timed those four inputs at +1.0 to +11.8 ps of hold at FF (d6_timing_1),
# against the flow's +9.2 ps. Flat timing reads hold inside a bank a few ps
# worse than the bank's view, so each input gets one more buffer of delay.
buffer net8065  BUFx2_ASAP7_75t_R bank[0].u_bank/scan_in[0]
buffer net18076 BUFx2_ASAP7_75t_R bank[0].u_bank/scan_in[1]
buffer net8129  BUFx2_ASAP7_75t_R bank[0].u_bank/scan_in[2]
buffer net8168  BUFx2_ASAP7_75t_R bank[0].u_bank/scan_in[3]
