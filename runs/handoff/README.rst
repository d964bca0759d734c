Hand-off reports
================

These files are copies of the block's reports that ``make views`` wrote into
``build/views/bamberg_mxu`` for the fifteenth sign-off run's build (flow at commit
``a206d45``, views written at commit ``7d40722``). Each names the script that generated it
and the files it read; they are not edited by hand.

- ``instance_slack.txt``: per-instance operand and drain slack, flat timing
  (``scripts/flat_timing.py``)
- ``clock_insertion.txt``: clock insertion delay of ``clk`` and ``ring_clk`` at SS, TT and
  FF (``scripts/flat_timing.py``)
- ``result_pins.txt``: result-pin order from the routed database (``scripts/result_pins.py``)
- ``scan_chains.txt``: the 17 chains traced through the stitched netlists
  (``scripts/scan_chains.py``)
- ``block_margin.txt``: the block's Liberty views against flat timing at its ports
  (``scripts/block_margin.py``)

The release run replaces them with its own.
