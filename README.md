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
whole sign-off run of 3dea05d by `make runs/layout.png`.

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

Both levels pass the whole sign-off (SIGNOFF PASS for `ide_engine` and `ide_tx`), and every
one of the project's own checks passes on their data, among them flat timing across both
levels and the tx_clk insertion delay; nothing is pending. The figures
below come from one checkout: the engine's flow and layout of e7fd47e and the top's flow and
layout of 3dea05d (which changed only the top's clock tree) on that engine, with the whole
sign-off runs of both levels made again with the benches of 45a8717 (RTL, constraints and
flow unchanged since 3dea05d) and the own checks on those runs' data, recorded in
[runs/signoff_whole.rst](runs/signoff_whole.rst) (sixth to eighth rounds) and
[runs/signoff.csv](runs/signoff.csv). Records of every run that decided something are in
[runs/](runs/); the engine's closure in [runs/engine_effort.rst](runs/engine_effort.rst), the
latest bench work in [runs/coverage.rst](runs/coverage.rst),
[runs/mutants.rst](runs/mutants.rst) and [runs/unit_benches.rst](runs/unit_benches.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.421 ns, top +0.709 ns; recovery passes | whole runs, layouts of e7fd47e (engine) and 3dea05d (top), benches of 45a8717 |
| hold, slow and fast corners | >= 0 | engine +0.101 ns, top +0.203 ns | same |
| flat timing across both levels (own check) | >= 0 | every mode passes: setup +0.310 ns (func_on, slow), hold +0.073 ns (fast) | own checks, same runs |
| tx_clk insertion delay, both domains, slow corner (own check) | <= 3.0 ns | engine 2.979 ns, top 2.286 ns | same |
| static IR drop at the workload's power, per level | <= 0.8% | top VDD 0.12%, VDD_SW 0.36%, VSS 0.52%; engine VDD_SW 0.09%, VSS 0.10% | whole runs |
| IR drop of each rail at 1.25 times that power, both levels | <= 2% | VDD 0.15%, VDD_SW 0.56% | same, scaled |
| supply current density at 1.25 times that power (own check) | <= 70% of the DC limit | at most 48.3% (VSS, Metal1) | own checks, same runs |
| DRC, LVS | clean | both levels clean (the top with the engine as a black box that its own run passed) | whole runs |
| antenna ratio, stricter copy of the kit's deck, top GDS with the engine (`make check-antenna`) | no gate over 200 (220 may stand) | no gate over 200 | GDS of 3dea05d |
| slew, capacitance, fanout | within Liberty limits | both levels pass | same |
| clock port skew | <= 0.5 ns | engine 0.323 ns, top 0.088 ns | same |
| scan shift through every chain, power-good low (own check) | passes | 7 chains, 256 bits through each | own checks, same runs |
| four-state reset run, no control output unknown (own check) | passes | RTL and synthesized netlists | same |
| domain-off final-netlist simulation (own check) | passes | 4 bypass TLPs pass with the engine off; 20 DW match after reload | same |
| egress busy, back-to-back 256-byte writes | >= 99% | 100% in workload, one_stream (N = 1, 2) and headers3 | whole runs |
| MAC latency after a window's last payload beat | <= 12 cycles | 12 in latency, workload and one_stream; 9 in headers3; 13 to 15 in 10 of 27,500 windows of a sweep over seeds (open, below) | same; sweep in doc/specification.rst, MAC latency |
| bench, coverage, mutants, final-netlist simulation | pass, >= 90%, 26 of 30 and 14 of 20 | 12 of 12 top runs and 3 engine runs; coverage top 98.7% lines, 98.4% branches, engine 100% and 99.8%, every item left answered in runs/coverage.rst; mutants top 28 of 30 and 18 of 20, engine 28 of 30 and 17 of 20; gate-level runs pass at both levels | whole runs |
| unit benches (`make unit`, in CI) | pass | 6 of 6 | `make unit` on 4211993 |
| logic cells, engine / top | 187,500 / 25,500 | 146,843 / 24,676 | whole runs |
| placed slack, slow corner | >= about -0.4 ns | engine -0.207 ns, top +0.474 ns | flow, e7fd47e and 3dea05d |
| routed slack and router violations in the flow | >= 0, 0 | engine +0.593 ns on the maximum RC, top +0.910 ns; 0 violations at both levels | same |
| power at the workload, typical corner | | 228.8 mW for the top with the engine (engine alone 200.7 mW) | whole runs |

## Status

RTL freeze is declared at commit 6e4b5fd. The outline that the layout keeps from here on is
the engine's core of 3192.48 um by 1477.98 um (6651 sites by 391 rows, die 3202.08 um by
1493.10 um) and the top's die of 3282.72 um by 2051.28 um (1.60 to 1), sized at 62% starting
utilization ([doc/floorplan.rst](doc/floorplan.rst)). Later RTL changes need a reason from a
report, a review or a failing test. Since the freeze the top's RTL changed three times, each
for a report: the size check (33,751 logic cells against 25,500) brought a shared slot read
port and row clock gates; the engine's gate-level simulation from a random start state took
the register words' gates back; and the RTL check, which read the row-gated arrays as
memories with many clocks, had each row hold its own register
([runs/top_size.rst](runs/top_size.rst)). The engine's RTL has not changed.

Closed:
- specification, interface, integration notes, the review table, the Python reference model
  (checked against FIPS-197 and AES-GCM), and the Murphi models of the window and counter
  protocol (`make model`);
- the RTL of both levels at full size; the self-checking top-level bench, whose twelve runs
  all pass, with egress busy 100% in every throughput run and the MAC within 12 cycles of a
  window's last payload beat in every window of those runs (other seeds: see Open);
- coverage and mutants of both levels in CI, both levels' mutant bars, and the top's size;
  every line and branch left uncovered is answered, by a run that now reaches it or by the
  reason no legal input does ([runs/coverage.rst](runs/coverage.rst));
- the six unit benches, which all pass and run in CI (`make unit`,
  [runs/unit_benches.rst](runs/unit_benches.rst));
- the flow of both levels from synthesis through scan, floorplan, grid, placement, clock tree,
  routing, the engine's ECO stage and GDS, with placed slack within 0.4 ns at both levels;
  UPF of both supplies; the hand-off views (`make handoff`);
- whole sign-off runs of both levels in every mode, both SIGNOFF PASS (layouts of e7fd47e
  and 3dea05d, benches of 45a8717), and the project's own checks on their data, all of which
  pass; the stricter antenna check of the top's GDS;
- the engine's latest tx_clk arrival, 2.979 ns against 3.0 ns, with the engine's clock gate
  in the top fed from the port's net ([runs/engine_effort.rst](runs/engine_effort.rst));
- the engine's setup (+0.421 ns in sign-off, +0.310 ns in flat timing, +0.593 ns in the
  flow), closed by repairs at the router's high effort before routing
  ([runs/engine_effort.rst](runs/engine_effort.rst)); the engine's recovery, slews, loads,
  fanouts and clock port skew, and its own bench (three runs, among them eng_idle against its
  definition), which the engine's sign-off runs beside the top's bench; every surviving
  mutant of both levels is answered in [runs/mutants.rst](runs/mutants.rst).

Open (no target of the sign-off command or the own checks is missed, so the project has no
`signoff/pending` file):
- MAC latency beyond the bench's seeds: the `latency` run over seeds 1 to 100 gave 10 windows
  of about 27,500 at 13 to 15 cycles, one in each of 10 runs (repeated on the RTL of 4211993,
  the current one, with the same count) (one-TLP windows where two streams and three sub-streams
  interleave and round-key reloads hold the banks, so E_K(J0), opening words or H come late),
  and a trial copy of the bench with reg_clk's start phase shifted failed the `keys` run at 3
  of 10 phases, one window's MAC 13 cycles after its last payload beat (long writes while keys
  load into the idle set). The committed runs are within 12 cycles; the requirement's 12 is
  not met in every case ([doc/specification.rst](doc/specification.rst), MAC latency);
- surviving mutants, each answered in [runs/mutants.rst](runs/mutants.rst): seven change
  nothing that the specification lets a test see (engine all 2, all 31, control 95, 108 and
  109; top all 16 and 18), top control 104 is caught only by the engine's own bench, and top
  control 90 is not caught by any committed run (a trial reached it at 4 of 10 reg_clk
  phases, not in the sign-off's build);
- coverage items that no legal input reaches (runs/coverage.rst): a 64-bit counter one below
  its limit, a load-state default, the key_busy time-out, the held M decision at a first beat,
  and GHASH's fold arms for a block stepped again;
- the tx_clk insertion delay meets its limit by 0.021 ns (engine 2.979 ns against 3.0 ns).

## Using it

The test command, which CI runs, is:

    make ci

It runs the unit benches (`make unit`), the sign-off command on the RTL, bench, coverage and
mutants of both levels, the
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
| signoff/ | sign-off configurations and locked limits (pending items, when there are any) |
| designs/ | design descriptions for the sign-off command |
| runs/ | run table and records |
| tests/cases/ | test inputs written here |
