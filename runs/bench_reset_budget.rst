Host reset test against the signature wait budget
=================================================

The first full bench had two failing runs, ``test=reset`` with seeds 1 and 2::

    BENCH FAIL epoch 0 slot 32 records differ (split 130 141 131 121 120 100 131 131)

After a 16 ns host reset in mid-record, with ``sig_tready`` high throughout, half of the records of slots 32 to
63 were dropped and counted. A copy of the bench with probes on the share test and the signature FIFO showed
the reset itself clean: the FIFO's core side was in reset for 20 cycles, both pointers returned to zero, and at
most one record was lost. The test then wrote a field limit of 1/256, which made every slot report about 40
records (2,280 in the epoch). Each field with about 30 records waits about 4 cycles for each record beyond the
first ten, the FIFO was genuinely full, and the 2,048-cycle wait budget ran out at slot 32, after which the
specified drops followed.

====================================================  ================  ================
variant (private copies of the bench)                 drops, seed 1     drops, seed 2
====================================================  ================  ================
as written                                            556               568
no host reset, limit 1/256 written                    556               567
host reset, limit 16/256                              0                 0
====================================================  ================  ================

The test now writes 16/256, and seeds 1, 2 and 5 pass (commit c405c4c). The interface document now states the
budget per record and that a busy epoch can end its merge after the next epoch end. The probe also showed that
an epoch with that many records ends its merge 499 cycles after the next epoch end, which starts late from the
remembered end. The minimum epoch length's derivation does not yet count one cycle for each record.
