Hand-off reports
================

These files are copies of the block's reports that ``make views`` wrote into
``build/views/bamberg_mxu`` in the release run of release 1.0 (``make release`` from a
clean checkout of commit ``5ee83cb``; record in ``runs/2026-12-24-release-1.0.rst``). Each
names the script that generated it and the files it read; they are not edited by hand.
The paths in their headers are those of the release run's checkout and build folder.

- ``instance_slack.txt``: per-instance operand and drain slack, flat timing
  (``scripts/flat_timing.py``)
- ``clock_insertion.txt``: clock insertion delay of ``clk`` and ``ring_clk`` at SS, TT and
  FF (``scripts/flat_timing.py``)
- ``result_pins.txt``: result-pin order from the routed database (``scripts/result_pins.py``)
- ``scan_chains.txt``: the 17 chains traced through the stitched netlists
  (``scripts/scan_chains.py``)
- ``block_margin.txt``: the block's Liberty views against flat timing at its ports
  (``scripts/block_margin.py``)
- ``SHA256SUMS``, ``COMMIT``: the checksums of every file in ``build/views`` and the commit
  that wrote them, from the same run
