flat_timing_2: flat timing and clock table of the signed-off layout
===================================================================

Flat timing and the clock table ran as the last steps of make_signoff_1,
on the extracted parasitics of top_signoff_3 and bank_signoff_4 (``make
flat-timing clock-table``). Every figure equals that of flat_timing_1,
because the layout is the same.

::

  clock_table: PASS insertion 574.7 ps, late at SS (limit 595)
  clock_table: PASS skew across the hierarchy 42.1 ps at func_slow (limit 100); bank means apart 16.5 ps, bank means -22.0 to -5.5 ps off the spine
  clock_table: PASS skew across the hierarchy 36.8 ps at func_fast (limit 100); bank means apart 21.0 ps, bank means -7.1 to +13.9 ps off the spine

The worst slacks are given in the following table in ps.

=======  ======  ==========  ==========  ==================  ==================
Mode     Corner  Setup       Hold        req* setup / hold   gnt* setup / hold
=======  ======  ==========  ==========  ==================  ==================
func     SS      +41.1       +25.0       +41.1 / +25.0       +219.1 / +126.1
func     FF      +278.1      +11.7       +278.1 / +17.7      +423.0 / +46.6
shift    SS      +5,188.5    +39.9       +5,446.9 / +73.4    +5,587.7 / +175.9
shift    FF      +5,579.6    +12.7       +5,688.5 / +35.4    +5,788.1 / +75.6
=======  ======  ==========  ==========  ==================  ==================

No net was left without parasitics. The spine-to-bank share of the skew
stays at 22.0 ps against the plan's 20 ps, within the 100 ps limit.
