Synthesis sizing: TRACKER_ENTRIES
=================================

The first synthesis of the full RTL (commit 5350ccd, ORFS synthesis at CORNER = WC with the settings in ``flow/config.mk``) gave far more cells than the plan's estimate of about 50,000.
We synthesized the same RTL with the tracker at both ends of its allowed range and at the planned size, each by ``VERILOG_TOP_PARAMS``, to choose ``TRACKER_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - TRACKER_ENTRIES
     - cells
     - flip-flops
     - buffers and inverters
     - area (um2, macros included)
   * - 16
     - 70,303
     - 13,220
     - 10,805
     - 17,308
   * - 32
     - 74,994
     - 14,372
     - 11,106
     - 18,002
   * - 36
     - 76,395
     - 14,660
     - 11,287
     - 18,191

Lines from the synthesis statistics (``synth_stat.txt``), 16 entries::

       70303 1.73E+04 cells
       13220 3.85E+03   DFFHQNx1_ASAP7_75t_L
          62   16.271   ICGx1_ASAP7_75t_R

Each entry costs about 290 cells, so no setting inside 16 to 36 comes near 50,000.
We set ``TRACKER_ENTRIES`` to 16, the value nearest the estimate, and the design stays about 40% above the estimated instance count.
The macros take 8,298 um2 of the area in every row.

Most of the excess is in registers that the estimate did not foresee: the two 256-bit tap registers, the 192 bits of each descriptor that travel with it to the verdict for the log, the 128-bit bank data registers next to each bank pair, the two 256 x 3-bit pointer tables, and the 16-entry verdict lanes.
Each of these serves the function, so we neither cut nor padded the design to reach the estimate.
The cell limit of the specification is 100,000, with 1.5 times that allowed at synthesis, so the count is within it.

With 16 entries the tracker follows 16 multi-segment reads in flight at once across the 256 QPs, and a First that finds no free entry is reported as TRACKER_FULL, as the specification states.
