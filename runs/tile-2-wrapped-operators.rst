==================================
tile-2: wrapped arithmetic operators
==================================

We synthesized the same RTL with ORFS's wrapped operators
(``SYNTH_WRAPPED_OPERATORS = 1``), which offer Booth multipliers and prefix
adders. Synthesis took 20 minutes and the run was rejected.

::

    cells 80034
    area_um2 10189.9
    wns_ps -213.2
    tns_ps -314231.7
    Startpoint: array/acc_row[3]$_SDFF_PP0_
    Endpoint: accumulators/row[3].value[167]$_DFF_P_

- No multiplier was Booth-encoded. This Yosys turns a product into
  ``$macc_v2``, and the wrapper selects only ``$macc``.
- The wrapped path maps with ``abc_new``, which read only the first Liberty:
  99.9% of the cells were LVT, so the accumulate loop (1,536 endpoints, worst
  -213 ps) and the result path lost the SLVT that they met with before.
