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

The routed top with the engine inside it (supply straps hidden), made from the GDS of the
whole sign-off run on 928c1b7 by `make runs/layout.png`.

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design is **not signed off**. The top's cell count stays over its limit, the engine's
mutant bar is open, and the RTL frozen at 6e4b5fd has not had a whole sign-off run yet. The
whole sign-off runs of both levels (on bd3054c for the engine and bdc51e5 for the top, and
again on 928c1b7) and the project's own checks on their data are recorded in
[runs/signoff_whole.rst](runs/signoff_whole.rst); the bench figures come from 6e4b5fd.
Records are in [runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.085 ns, top +0.977 ns (whole runs on bd3054c / bdc51e5); engine -0.041 ns on 928c1b7 (open) | [signoff_whole](runs/signoff_whole.rst) |
| hold, slow and fast corners | >= 0 | engine +0.085 ns, top +0.110 ns (fast corner) | same |
| flat timing across both levels (own check) | >= 0 | hold passes in every mode; setup -0.274 ns in GHASH's digit step on 928c1b7 data (open) | same |
| tx_clk insertion delay, both domains, slow corner (own check) | <= 3.0 ns | top 1.920 ns, engine 2.617 ns (928c1b7 data) | same |
| static IR drop at the workload's power, per level | <= 0.8% | engine VDD_SW 0.16%; top VDD 0.26%, VDD_SW 0.34%, VSS 0.50% | same |
| IR drop of each rail at 1.25 times that power, both levels | <= 2% | VDD 0.33%, VDD_SW 0.63% | same |
| supply current density at 1.25 times that power (own check) | <= 70% of the DC limit | at most 41.8% (top VDD, Metal1) | same |
| DRC, LVS | clean | engine clean on bd3054c (extra rules clean on 475c774); top clean on bdc51e5 (extra rules clean on f5c43ba apart from markers inside the kit's SRAM cells); engine NW.b1 at 4 bank corners on 928c1b7 (open) | same |
| scan shift through every chain, power-good low (own check) | passes | 7 chains, 256 bits through each | same |
| domain-off final-netlist simulation (own check) | passes | bypass TLPs pass with the engine off; 20 DW match after reload | same |
| egress busy, back-to-back 256-byte writes | >= 99% | 100.00% in workload, one_stream (N = 1, 2) and headers3 | bench on 6e4b5fd |
| MAC latency after a window's last payload beat | <= 12 cycles | 12 in latency, workload and one_stream; 9 in headers3 | bench on 6e4b5fd |
| bench runs, coverage, mutants | pass, >= 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; coverage passes at both levels; mutants pass at the top (28 of 30, 18 of 20), engine 25 of 30 (open) | sign-off on 6e4b5fd with the current bench |
| logic cells, engine / top | 187,500 / 25,500 | 144,403 / 33,756 (top open) | whole runs |
| routed slack and router violations in the flow | >= 0, 0 | engine -0.487 ns (open), 0 violations, on 6e4b5fd; top +1.035 ns, 0 violations, before the last RTL merge | flow |

## Status

RTL freeze is declared at commit 6e4b5fd. The outline that the layout keeps from here on is
the engine's core of 3192.48 um by 1477.98 um (6651 sites by 391 rows, die 3202.08 um by
1493.10 um) and the top's die of 3282.72 um by 2051.28 um (1.60 to 1), sized at 62% starting
utilization ([doc/floorplan.rst](doc/floorplan.rst)). Later RTL changes need a reason from a
report, a review or a failing test.

Closed:
- specification, interface, integration notes, the review table, the Python reference model
  (checked against FIPS-197 and AES-GCM), and the Murphi models of the window and counter
  protocol (`make model`);
- the RTL of both levels at full size; the self-checking top-level bench, whose twelve runs
  all pass, with egress busy 100% in every throughput run and the MAC within 12 cycles of a
  window's last payload beat in every window;
- coverage and mutants of both levels in CI, and the top's mutant bars;
- the flow of both levels from synthesis through scan, floorplan, grid, placement, clock tree,
  routing and GDS; UPF of both supplies; the hand-off views (`make handoff`);
- whole sign-off runs of both levels in every mode, and the project's own checks on their data.

Open (each stands in [signoff/pending](signoff/pending) with its figure):
- the engine's mutant bar over all modules (25 of 30 caught, 26 needed); one survivor sits in
  the engine's `eng_idle` output, which the top does not read;
- the top's cell count (33,756 logic cells against 25,500): the framer's slot table of 24
  slots of 64-bit counters and 32-bit fixed fields, with its read ports, is about 13,800 cells;
- the RTL frozen at 6e4b5fd has not had a whole sign-off run yet. The last runs (928c1b7) left
  the engine's setup at -0.041 ns in the GHASH tag path and NW.b1 at four bank corners, each
  with a fix in the RTL or flow since, not yet measured, and a gate that repair put on one top
  port's own net (no fix yet). With the engine failing, the top's levels, DRC and LVS fail too;
- in the flow on 6e4b5fd the engine's channel mouths overflow the global route (about 1,800
  nets across 1,500 tracks); the detailed router clears them (0 violations), but the engine's
  routed setup slack is -0.487 ns (GHASH FIFO to the digit operand, ks_sub to far banks'
  addresses, the digit step);
- flat timing reads GHASH's digit step about 0.2 ns worse than the engine's own sign-off
  (-0.274 ns on 928c1b7);
- the unit benches of the framer and the top's infrastructure (tb/unit/framer_tb.sv,
  topinfra_tb.sv) fail on the current RTL; they are not part of CI, and the top-level bench
  covers those units.

## Using it

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the RTL, bench, coverage and mutants of both levels, the
whole flow at full size, a check of the routed slack and router violations against
`signoff/pending`, the early sign-off on the placed layouts, the floorplan and scan check,
and the equivalence proof of the final netlists.

`make signoff` rebuilds both levels from a clean tree and runs the whole sign-off of each and
the project's own checks (`make own-checks`): flat timing across both levels, tx_clk insertion
delay, supply current density, TopMetal spacing, scan shift through every chain, the
four-state reset run, the final-netlist domain-off simulation and the UPF check
(`make check-cases` shows each of them failing on its bad input from tests/cases).
`make check-antenna` runs the stricter antenna check of the top's GDS (over half an hour),
`make handoff` collects GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and IR maps, and
`make model` runs the protocol models (outside CI; it installs `rumur`).

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD, KLayout,
Yosys, Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`; and the team's synthesis,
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
