# crevasse-hca

crevasse-hca is the eight-lane hit-cluster readout aggregator of a
pixel-detector back-end chip. Eight lane partitions (hca_lane, hardened once
and placed eight times) each take one 10.24 Gb/s front-end uplink, find
clusters of adjacent hits and pass 64-bit cluster records to the top
(crevasse_hca). The top merges the records in bunch-tag order, packs them into
events with a header, a count and a CRC-32, buffers them in four
fakeram_256x128 banks and sends 64-bit words to the output serializer. The
block is built in ASAP7 at a 1.12 GHz core clock with 28 SRAM macros.

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review record in
[doc/design_review.rst](doc/design_review.rst), the verification plan in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

STATUS_PLACEHOLDER

## Targets and measured results

TARGETS_PLACEHOLDER

## Running

The test command that CI runs is `make ci`. It needs the tools of this
machine: `signoff` (the project's sign-off command, required), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and Python 3 with pytest, which `.ci/run` installs.

| target | what it does |
|---|---|
| `make ci` | model tests, case check, sign-off lock, design and bench at both levels, lane flow through global placement, early sign-off and floorplan check |
| `make cases` | regenerates the bench cases in tests/cases from model/gen_cases.py |
| `make lane-place`, `make top-place` | synthesis and placement of each level |
