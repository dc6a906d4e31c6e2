Release 1.0
===========

Release 1.0 of ``txpc`` is commit 6775900. The release run r10 made
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of that commit:
it built the block and the column from RTL to GDS, ran the sign-off
command's release runs on both levels with nothing pending, ran every own
check and gathered the hand-off (``runs/r10_release.rst``).

Hand-off
--------

``make handoff`` wrote these files to ``build/txpc/handoff`` in the release
run, with the checksums below (its ``SHA256SUMS``). The small views are also
committed in ``views/``.

================================================================  ================================  ============================
SHA-256                                                           file                              content
================================================================  ================================  ============================
775d94a40168f30edb13dc58014c8409055e738b7cd3d2138a43cd3086cd7344  final.gds                         layout
da0426642ea4e865a98526cdd9aba0a5d605853cc7ee786c55322f168c40a754  final.spef                        parasitics
3a4652ff82e126811c15f115fb1e02c446849aecad820077ff27a43eef318448  final.v                           routed netlist
2bf3cee064a4f898ec48c9b706ee41a572ebac5f49161657bf1b18ce65da400e  signoff/own_checks.txt            own checks' results
e580712c6727297486f7c1e6d030150bb5a683c07ce860c80769d6156e77ebf0  signoff/txpc_column_report.json   column sign-off report
4d61a2fc6a83cf65e740494479cabbe6ca5fb68e7c34928bf58e18bf141f5286  signoff/txpc_column_summary.txt   its summary
22fc91ce38c5a940a754317714f5f3ef611fa16f9484598ec7d63f3f1fe45bcc  signoff/txpc_report.json          block sign-off report
a79c0d303314006f7b3ce20b9e1a5e9b374117289b17fbc1e72277eba8925f62  signoff/txpc_summary.txt          its summary
8b391baa8017940aefabcaab5e08f3f42c210a67e372175d24b3fce876c8c889  txpc.lef                          abstract
7120d94fd8004f4f691e0439d6d9f814fc80f53efc09be906052cdd80d4a83f1  txpc_FF.lib                       timing model, FF
64b2322b10f93951a6295dd15c3b0a2a6b7cfbe4dc4f8907b29843fe16d04298  txpc_SS.lib                       timing model, SS
08bb0c6d06c77ec8c68f47b91c1b64b360077ec653382d40e70d5a6c56dbf551  txpc_TT.lib                       timing model, TT
e8de7408a57670bb75d23364bc1ad49d8ec5266860816b0d94e14ee646cb32af  txpc_func_FF.sdc                  constraints, func, FF
f966a613ddb8ff073858bcaec60da6c0de6b93b3a81e78becbfd587ef66a73cc  txpc_func_SS.sdc                  constraints, func, SS
0c3c5f6aa2556002d8f9277d67b5e1fdc0ea911772b8a74340b3342ebd0eb8ae  txpc_func_TT.sdc                  constraints, func, TT
7881dba7f705b5dbf663445fa4f6bfc8cbbc4b70c2f906bcbe47c4ec5d1b3209  txpc_pins.csv                     pin-order file
95dfcef3e6c52626b61e611dd3ae6a8a66f0f5f16f335781811b3068438bac77  txpc_shift_FF.sdc                 constraints, shift, FF
8094e381635a4a63d3185cc2ceefcc250282d868a9bb9c9921958a2da6cbf87c  txpc_shift_SS.sdc                 constraints, shift, SS
f1abac5dcec390f8e42f9414c75bff8c284028c6b707704b415644a972f02bfc  txpc_shift_TT.sdc                 constraints, shift, TT
================================================================  ================================  ============================

The netlist, parasitics and views rebuild bit for bit. The GDS rebuilds
with other date records in its header and equal layout, so its checksum
identifies the file of this run. The sign-off reports name this run's
folders, so theirs do too.

Figures against the targets
---------------------------

=====================================  ==============  ==========================================
target (specification)                 limit           release run r10
=====================================  ==============  ==========================================
core clock, setup at SS, block         1.125 GHz       +25.9 ps slack (sign-off)
hold at FF, block                      0 ps            +8.3 ps slack (sign-off)
setup and hold, column                 0 ps            +73.9 ps at SS, +32.5 ps at FF (sign-off)
APB clock, both modes                  200 MHz         no violation (sign-off, both levels)
flat timing across the column          no violations   +20.3 ps setup at SS, +9.9 ps hold at FF;
                                                       every copy equal to the block alone
clock insertion and skew, column       350 / 80 ps     296.0 / 57.0 ps at SS (check-column-clock)
clock insertion and skew, block plan   295 / 60 ps     227.7 / 48.2 ps at SS (check-clock)
SLVT share of cells                    35%             4.33% (check-slvt)
idle against full-load cell power      15%             1.89% (check-power)
latency                                36 cycles       29 at an empty block, 31 at most (bench)
throughput                             1 sample/cycle  1.0 (bench)
Liberty views against flat timing      10 ps           0.57, 0.48, 0.44 ps at SS, TT, FF
static IR drop, block share            1.0%            0.72% (sign-off)
static IR drop, column share           2.0%            0.81% VDD, 0.91% VSS (sign-off)
line and branch coverage               100%            100% (sign-off)
mutants caught, all / control          85% / 70%       93.3% / 90% (sign-off)
=====================================  ==============  ==========================================

Power is 59.3 mW a copy on the workload and 237.6 mW for the column, with
the SRAMs at 1.8 mW each (sign-off).

What was not checked
--------------------

- The SRAMs have typical-only timing views, used at every corner with a 10%
  derate, so every path into or out of them and their power are estimates.
  The GDS holds them as empty cells, so DRC and LVS inside them were not
  run.
- The kit's DRC deck reads a sample of windows (40 of 200 in the block,
  185 of 924 in the column).
- Current density and electromigration are not judged; the kit gives no
  limits.
- Four mutants survive the sign-off benches. Three are caught by the
  project's clock-gate bench and one is proved equivalent
  (``doc/verification.rst``).
- The hand-off SDC gives output ports up to 14.1 ps less slack than the
  project's constraints, and the block's GDS reaches up to 23 nm past its
  north and south edges with supply metal (``doc/integration.rst``).
- Synthesis inferred enable gates on most ``pclk`` and port registers,
  which the architecture has ungated (``doc/integration.rst``).
