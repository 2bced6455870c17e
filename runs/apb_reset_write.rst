APB writes in the reset window
==============================

A write to ``COEF_TONE`` or a ``COEF_WDATA`` register whose setup phase ended
at the first or second ``pclk`` edge after ``presetn`` rose, and which a second
``presetn`` then cut before the third edge, loaded the register. The slave was
still held in reset, so ``apb_pready`` was low and the decode's ``transfer`` was
``apb_psel`` alone; the register-file clock gate opened on it, and the flops
without reset (``request_tone`` and ``coef_wdata``) took the cut write.
Releases 1.0 and 1.1 carry this code. In 1.2 ``transfer`` is qualified by the
synchronized APB reset, so nothing counts while the slave is held in reset and
such an access is taken at the third edge, as before. The line enable payload
and the core's copies were read for the same fault and need no change: their
enables come from flops that are held in reset.

Bench before and after
----------------------

The locked top bench holds a directed case in its ``reset_apb`` run: for
``COEF_TONE`` and each ``COEF_WDATA`` register, twice each (16 writes), a write
whose setup phase ends at the first or second ``pclk`` edge after ``presetn``
rises, cut by a second 200 ns ``presetn``, then every register checked against
its kept value. Each run below is ``signoff run signoff/thp_top.toml --only
bench -j 3`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - bench-before
     - f6d4195 (locked bench, RTL as in 1.1)
     - bench 14 of 16 items: ``reset_apb`` seeds 7 and 8 fail, 16 errors each,
       every directed write (8 on ``COEF_TONE``, one on each ``COEF_WDATA``
       register) read back as written; 2,202 s
   * - bench-after
     - 2335b69 (the mend)
     - bench 16 of 16 items; 2,172 s

From bench-before:

.. code-block:: text

    OPEN  bench        14 of 16 items passed, 2202 s
            fail run/test=reset_apb,seed=7: BENCH FAIL 39105.625 ns: COEF_TONE reads 0x000001ac, expected 1619 ...
            fail run/test=reset_apb,seed=8: BENCH FAIL 40830.665 ns: COEF_TONE reads 0x00000002, expected 2045 ...
    BENCH FAIL 40650.245 ns: COEF_WDATA0 reads 0xc1caa33b, expected 0x3e355cc4
    BENCH FAIL 16 errors

From bench-after:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 2172 s
    figures: bench_workload_start_ns=9.8247e+05 bench_workload_end_ns=1.0241e+06 bench_idle_end_ns=1.0281e+06 bench_symbol_cycles=2048 bench_latency_cycles=18
