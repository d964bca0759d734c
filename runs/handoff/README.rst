Hand-off reports
================

These files are copies of the block's reports that ``make views`` wrote into
``build/views/bamberg_mxu`` on the release 1.2 build (the layouts built from an empty build
folder at commit ``b5451ce`` and signed off by ``signoff run --record``; the views were
written at commit ``c7af959``, whose flow inputs are the same; record in
``runs/2026-12-25-top-signoff-1.2.rst``). ``make release`` has not yet run on this build. Each
names the script that generated it and the files it read, relative to the checkout or the
build folder; they are not edited by hand.

- ``instance_slack.txt``: per-instance operand and drain slack, flat timing
  (``scripts/flat_timing.py``)
- ``clock_insertion.txt``: clock insertion delay of ``clk`` and ``ring_clk`` at SS, TT and
  FF (``scripts/flat_timing.py``)
- ``result_pins.txt``: result-pin order from the routed database (``scripts/result_pins.py``)
- ``scan_chains.txt``: the 17 chains traced through the stitched netlists
  (``scripts/scan_chains.py``)
- ``block_margin_func.txt``, ``block_margin_shift.txt``: the block's hand-off Liberty views
  against flat timing at its ports, in each mode (``scripts/block_margin.py``)
- ``block_margin_func_raw.txt``, ``block_margin_shift_raw.txt``: the same for the raw
  models of ``write_timing_model``, from which the views are made
- ``lef_check.txt``: the hand-off LEF's check of the notch and the pins
  (``scripts/check_block_lef.py``)
- ``sdc_check.txt``: the hand-off SDCs timed against the project's SDCs
  (``scripts/sdc_check.py``)
- ``SHA256SUMS``, ``COMMIT``: the checksums of every file in ``build/views`` and the commit
  that wrote them, from the same run
