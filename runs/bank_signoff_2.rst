bank_signoff_2: layout, timing and logic checks of the final bank
=================================================================

After bank_signoff_1 failed ``electrical:port_buffers`` on five inputs that
met logic with no buffer, the clock tree stage gained a BUFx2 on every input
that meets logic (81 in all) and the bank was routed again. Every layout,
timing and logic check of the sign-off command then ran on the final layout
(``--only`` in a folder of its own) and all 19 passed, electrical included.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed

Setup slack at SS was +73.0 ps and hold slack at FF +13.6 ps. The function
checks did not run here, because the testbench still failed on the spine
RTL; the whole run of bank_signoff_3 covers them.
