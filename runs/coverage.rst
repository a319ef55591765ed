Coverage runs
=============

``signoff run signoff/LEVEL.toml --only coverage -j 1`` was run on each level, on the
RTL of this commit and the cases committed with it. Each run takes all twelve bench
runs together, and its folder under ``build/signoff_runs`` is named in the table. No
level needs an exclusion.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - lines
     - branches
     - time
   * - ``rtu_top``
     - ``cov_rtu_top``
     - 98.93% (1,111 of 1,123)
     - 96.90% (375 of 387)
     - 163 s
   * - ``rtu_slice``
     - ``cov_rtu_slice``
     - 98.01% (591 of 603)
     - 94.85% (221 of 233)
     - 159 s
   * - ``rtu_node_cache``
     - ``cov_rtu_node_cache``
     - 100% (321 of 321)
     - 100% (79 of 79)
     - 152 s

The bar is 90% of lines and of branches. The top and the slice miss the same twelve
points:

* the infinite, NaN and subnormal branches of the tmin and tmax keys, and the
  rounding of a key up to infinity (``rtu_box_bound``), because no case ray has such
  an interval end;
* the underflow branch of the compare-key saturation, and its overflow to the largest
  finite key (``rtu_box_saturate``);
* the NaN, zero and sign branches of the tmax minimum (``rtu_slice_update``),
  because the triangle-unit model only answers with positive hit distances.

Runs of the top and the slice with the cases as they stood before the rounding rays
(``cov_rtu_top_pre``, ``cov_rtu_slice_pre``) gave the same figures.
