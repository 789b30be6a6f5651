# headland-idetx

headland-idetx is the PCIe IDE transmit encryptor of an industrial endpoint controller. It
sits between the transaction layer and the link layer of a Gen2 x2 link, takes one 64-bit TLP
stream at 125 MHz, and encrypts and authenticates IDE TLPs with AES-256-GCM: it adds the IDE
prefix, encrypts payloads in counter mode on a ring of seven round units, authenticates
headers and ciphertext with a digit-serial GHASH, and appends PCRC and a 96-bit MAC to the last
TLP of each aggregation window of 1 to 8 TLPs. Other TLPs take an always-on bypass. The block
is built in IHP SG13G2 at two levels: the top `ide_tx` on the always-on supply VDD, and the
crypto engine `ide_engine`, a hardened partition on the switched supply VDD_SW with its fifteen
64x64 round-key banks. The top holds the two egress queue SRAMs, so the design has 17 SRAMs.

![ide_tx after routing](runs/layout.png)

The routed top with the engine inside it (supply straps hidden), made from its GDS by
`make runs/layout.png`.

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

Figures are from the runs named in the last column (records in [runs/](runs/)): the bench
and flow figures from commit fd9d7fe, whose RTL is the current one, and the whole sign-off of
the engine from commit 475c774, before the last keystream and isolation changes. The design is **not signed off**: no whole sign-off run has been made yet, and
the bench misses two of its targets.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.347 ns (sign-off); top +0.856 ns (sign-off timing checks only) | [engine_signoff_first](runs/engine_signoff_first.rst), [signoff_margin](runs/signoff_margin.rst) |
| hold, slow and fast corners | >= 0 | engine +0.139 ns (sign-off); top +0.110 ns | same |
| routed slack in the flow, both levels | >= 0 | setup engine +0.424 ns, top +1.042 ns; hold +0.135 / +0.111 ns | [landing](runs/landing.rst) |
| placed setup slack (trial target -0.4 ns) | >= -0.4 ns | engine -0.272 ns, top +0.467 ns | [landing](runs/landing.rst) |
| router violations after detailed routing | 0 | 0 at both levels | [landing](runs/landing.rst) |
| egress busy, back-to-back 256-byte writes, two streams | >= 99% | 100.00% (97.29% with 3-DW headers) | bench `workload`, `headers3` |
| MAC latency after a window's last payload beat | <= 12 cycles | 19 in `latency`, 14 in `workload` (open) | bench |
| tx_clk insertion delay, both domains | <= 3.0 ns | 2.41 ns top, 2.51 ns engine, estimated on the clock-tree databases, not on sign-off data | own check `check-insertion` |
| static IR drop per level at the workload's power | <= 0.8% | not measured yet (the workload run failed in the only whole run) | |
| supply current density at 1.25 times that power | <= 70% of the DC limit | not measured on sign-off data | |
| LVS of the engine's GDS | clean | clean | [engine_signoff_first](runs/engine_signoff_first.rst) |
| DRC | clean | not finished | |
| cells, engine / top | 187,500 / 25,500 logic cells for the size check (planned 92,000 / 13,000) | 143,350 / 32,927 (top open) | synthesis |
| domain-off final-netlist simulation | passes | passed on a pre-route netlist only | own check `check-domain-off` |

## Status

Closed:
- specification, interface, integration notes, the review table, the Python reference model
  (checked against FIPS-197 and AES-GCM), and the Murphi models of the window and counter
  protocol (`make model`);
- the RTL of both levels at full size, with the speculative prefix that lets a short last TLP
  be hashed before its close decision;
- the self-checking top-level bench (twelve runs), nine of which pass;
- the flow at both levels from synthesis through scan, floorplan, grid, placement, clock
  tree, routing and GDS, in about six minutes on six threads.

Open (each miss that has been measured stands in [signoff/pending](signoff/pending) with its figure):
- MAC latency (19 cycles in `latency`, 15 in `one_stream`), and egress busy with 3-DW
  headers (97.29%): the `latency`, `one_stream` and `headers3` runs fail on them;
- the top's cell count, over its planned size;
- from the engine's first whole sign-off: a scan output with two drivers, and three ring
  registers that the sign-off's equivalence finds different after layout (the unread
  `test_mode` port is now allowed with its reason);
- coverage and mutants (they need every run to pass), power, IR drop and current density on
  sign-off data, DRC, a whole sign-off of the top, and RTL freeze.

## Using it

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL and bench of both levels, the whole flow at full size,
a check of the routed slack and router violations against `signoff/pending`, the early
sign-off on the placed layouts, the floorplan and scan check, and the equivalence proof of
the final netlists. `make signoff` rebuilds both levels from a clean tree and runs the whole
sign-off and the project's own checks (`make own-checks`). `make model` runs the protocol
models (outside CI; it installs `rumur`).

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD, KLayout,
Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`; and the team's synthesis,
layout, simulation and equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: lib (wrappers), engine, top |
| tb/ | top-level bench and its reference; unit benches in tb/unit |
| model/ | Python reference model, self-test and vector generator |
| formal/ | Murphi models of the window and counter protocol |
| flow/ | constraints by mode, layout scripts per level, own checks |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for the sign-off command |
| runs/ | run table and records |
| tests/cases/ | test inputs written here |
