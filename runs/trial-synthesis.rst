Trial synthesis: choosing TONES
===============================

The plan sets the lane count ``TONES`` from the first synthesis, to the value whose placed cell count
comes nearest 32,000. Both candidates were synthesized at the slow corner and placed on a die sized by
the 56% rule, with scan flip-flops and clock gates in and ideal clocks (``make place`` and
``make place TONES=7`` at commit 1fbdbc3).

.. list-table::
   :header-rows: 1

   * -
     - TONES = 6
     - TONES = 7
   * - synthesized cells, with / without buffers
     - 26,660 / 25,565
     - 29,686 / 28,338
   * - synthesized area, with / without buffers (um2)
     - 449,065 / 439,318
     - 496,348 / 484,486
   * - placed cells, with / without buffers
     - 30,202 / 27,971
     - 33,606 / 30,907
   * - placed standard-cell area (um2)
     - 541,604
     - 597,507
   * - die (um)
     - 1599.36 x 1069.74
     - 1644.00 x 1096.20

At placement the two counts lie about equally far from 32,000. The clock trees (about 700 buffers at
the kit's fanout limit of 8) and the hold buffers at the memory inputs (300 to 500) were still to come,
which puts TONES = 6 near 31,300 cells and TONES = 7 near 34,800. TONES is therefore 6. With six lanes
the last of six active tones also keeps its latency of 15 cycles for every ``tone_count``.

Placed timing at the slow corner with ideal clocks and TONES = 6 was WNS +1.175 ns, TNS 0, and hold
-0.641 ns (TNS -97.8 ns), all at the sum memories' ``B_DIN`` inputs, which the hold repair after the
clock tree must fix. The worst setup paths were the kernel's 16x16 partial products
(``u_serializer.pt_i`` to ``u_kernel.product_i_low``, +1.18 ns), the sum memories' read data into their
output flip-flops (+1.20 ns) and the lane mixers (+1.16 ns).

The same run showed the broadcast fanout over its limit: the sign bits of each lane's single sample copy
drove 41 to 43 loads and the point strobe 25, against 24. Each lane now takes two sample copies (one for
the in-phase products, one for the quadrature products), and the weight request registers take their
own copy of the point strobe (commit 8aa391e).
