six_bank_synth_1: first synthesis of the six-bank top
=====================================================

1. Run
------

``make six-bank-synth`` built the derivative's sources (``rtl/`` with
``eco/counter_clear/rtl.patch`` and ``derivative/six_bank/rtl.patch``) and
synthesized ``pra_top_6bank`` with the banks as black boxes, first with the
released ``pra_hash.v`` at ``NUM_BANKS`` = 6 and then with the split that
the patch now holds. Each run took under 5 s at six threads.

2. Paths
--------

With the released RTL the worst endpoints of the synthesis estimate were
the release path of the hash stage in both lanes. The split of a release's
port into block, half and bank is ``port / 6``, which synthesis builds as a
divider array, followed by the range subtract and compare and the bucket
hash::

    Endpoint u_hash_0.outside_q$_DFF_P_/D, slack -61.9916, from u_intake_0.main_data[128]$_DFF_P_/CLK
    Endpoint u_hash_1.release_bucket_q[4]$_DFF_P_/D, slack -52.8956, from u_intake_1.main_data[127]$_DFF_P_/CLK

The patch divides ``port / 4`` by 3 as a multiply with the reciprocal
(exact for every 14-bit value, checked for all 16,384), takes the half and
the bank from the remainder, and compares the whole block with a range end
summed beside the split, in place of a subtract and a compare in series.

==============================================  ===============  ===========
Hash stage                                      Worst estimate   Top cells
==============================================  ===============  ===========
Released split (``port / 6``)                   -62.0 ps         20,771
Reciprocal split                                -30.1 ps         20,806
Reciprocal split and range end (the patch)      -22.6 ps         20,860
==============================================  ===============  ===========

With the patch the worst estimate is a release bucket bit of lane 1, at the
size of the counter paths (-15.7 ps), which the released top met after
placement. The top holds 20,860 cells, 5,714 of them flops, and six bank
instances, against 23,876 and 6,578 for the eight-bank top.

3. Not checked
--------------

The function of the patched split is checked by the testbench at six banks,
not by this run.
