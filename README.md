# headland-idetx

headland-idetx is the PCIe IDE transmit encryptor of an industrial endpoint controller. It
sits between the transaction layer and the link layer of a Gen2 x2 link, takes one 64-bit TLP
stream at 125 MHz, and encrypts and authenticates IDE TLPs with AES-256-GCM: it adds the IDE
prefix, encrypts payloads in counter mode on a ring of four round units, authenticates headers
and ciphertext with a 64-bit digit-serial GHASH, and appends PCRC and a 96-bit MAC to the last
TLP of each aggregation window of 1 to 8 TLPs. Other TLPs take an always-on bypass. The block
is built in IHP SG13G2 at two levels: the top `ide_tx` on the always-on supply VDD, and the
crypto engine `ide_engine`, a hardened partition on the switched supply VDD_SW with its fifteen
64x64 round-key banks. The top holds the two egress queue SRAMs, so the design has 17 SRAMs.

![ide_tx after routing](runs/layout.png)

The routed top with the engine inside it (supply straps hidden), from the layouts of 9d73413
(`make runs/layout.png`).

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design runs at R = 4 (four round units), at full size, on the outline declared below.
Both levels pass the whole sign-off on the layouts of 9d73413 with the benches of ba52d08
(SIGNOFF PASS for `ide_engine` and `ide_tx` in the second whole runs of each, recorded in
[runs/signoff_whole.rst](runs/signoff_whole.rst), ninth round, and
[runs/signoff.csv](runs/signoff.csv)). Three targets are missed and stay in `signoff/pending`:
the engine's routed setup in the flow (-0.078 ns on the maximum RC), the project's flat timing
of both levels in func_on at the slow corner (-0.207 ns), both on one path from the engine's
sub-stream port register to a bank's write enable, and the 2.85 ns to which the tx_clk trees
were to be built (2.976 ns at the top, 2.923 ns in the engine, within the requirement's
3.0 ns). Every other own check passes on the same runs. The R = 7 figures of the earlier
layouts (e7fd47e and 3dea05d) are kept only as the record in runs/.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.074 ns, top +0.567 ns; recovery passes | whole runs, layouts of 9d73413, benches of ba52d08 |
| hold, slow and fast corners | >= 0 | engine +0.040 ns, top +0.199 ns | same |
| flat timing across both levels (own check) | >= 0 | func_on slow -0.207 ns (open, pending); func_on fast hold +0.013 ns; func_off and scan_shift pass | own checks on the same runs |
| tx_clk insertion delay, both domains, slow corner (own check) | <= 3.0 ns, built to 2.85 ns | top 2.976 ns, engine 2.923 ns (0.603 ns to the engine's pin, 2.321 ns inside); the 2.85 ns target is open | same |
| static IR drop at the workload's power, per level | <= 0.8% | top VDD 0.13%, VDD_SW 0.28%, VSS 0.42%; engine VDD_SW 0.07%, VSS 0.07% | whole runs |
| IR drop of each rail at 1.25 times that power, both levels | <= 2% | VDD 0.16%, VDD_SW 0.44% (top and engine added) | same, scaled |
| supply current density at 1.25 times that power (own check) | <= 70% of the DC limit | at most 26.9% (VDD, Metal1) | own checks |
| DRC, LVS | clean | both levels clean (the top with the engine as a black box that its own run passed) | whole runs |
| slew, capacitance, fanout | within Liberty limits | both levels pass | same |
| clock port skew | <= 0.5 ns | engine 0.274 ns, top 0.052 ns | same |
| scan shift through every chain, power-good low (own check) | passes | 7 chains (77, 3,363, 3,362 and 4 of 4,294 to 4,295 flops), 256 bits through each | own checks |
| four-state reset run, domain-off final-netlist simulation, UPF (own checks) | pass | RTL and synthesized netlists; 4 bypass TLPs with the engine off; UPF reads onto the routed top | same |
| egress busy, back-to-back 256-byte writes | >= 48% (ring bound 51.4%) | 51.47% in workload, 49.18% in one_stream (N = 1, 2), 50.08% in headers3 (3-DW, goal 47%) | whole runs |
| MAC latency from the first presentation of a window's last payload beat | <= 12 cycles | 11 in workload, 12 in latency and one_stream, 9 in headers3; latency sweep (own check, 110 runs, 31,460 windows) at most 12 | whole runs; own checks |
| bench, coverage, mutants, final-netlist simulation | pass, >= 90%, 85% and 70% | 12 of 12 top runs and 3 engine runs; coverage top 98.6% lines, 97.9% branches, engine 99.9% and 99.6%; mutants top 27 of 30 and 17 of 20, engine 26 of 30 and 17 of 20; gate-level runs pass at both levels | whole runs |
| unit benches (`make unit`, in CI) | pass | 6 of 6 | `make unit` on 26a8718 |
| logic cells, engine / top (sign-off's count) | 225,000 / 49,500 (1.5 times 150,000 / 33,000) | 127,552 / 24,915 (synthesis 138,964 / 26,353) | whole runs |
| placed slack, slow corner | >= about -0.4 ns | engine -0.168 ns, top +0.457 ns | flow, 9d73413 |
| routed slack and router violations in the flow | >= 0, 0 | engine -0.078 ns on the maximum RC (open, pending), top +0.512 ns; 0 violations at both levels | same |
| power at the workload, typical corner |  | 198.4 mW for the top with the engine (engine alone 172.8 mW) | whole runs |

## Status

RTL freeze is declared again at fb6283b, the RTL of R = 4 (the commits after it changed benches,
documents and the flow, not the RTL). The outline that the layout keeps from here on is the
engine's core of 3038.40 um by 1462.86 um (6330 sites by 387 rows, die 3048.00 um by 1477.98 um)
and the top's die of 3128.64 um by 1956.78 um (1.60 to 1), sized from the R = 4 netlists at 62%
starting utilization ([doc/floorplan.rst](doc/floorplan.rst)). Later RTL changes need a reason
from a report, a review or a failing test.

Closed:
- specification at R = 4 (ring entry rule, opening ready after its last block, the closing TLP's
  last block granted first, ingress held by keystream, the MAC chain from first presentation,
  throughput and size), interface, the review table with A1 to A5, the Python reference model
  and the Murphi models of the window and counter protocol (`make model`);
- the RTL of both levels at R = 4 and full size; the top-level bench (twelve runs) and the
  engine's bench (three runs, with the ring's entry rule asserted), all passing; the latency
  sweep as a committed check (`make check-latency`, in CI and in `make signoff`), no window over
  12 cycles;
- the six unit benches in CI; coverage and mutants of both levels, both above their bars
  ([runs/mutants.rst](runs/mutants.rst));
- the size at R = 4 against the plan ([runs/size_r4.rst](runs/size_r4.rst));
- the floorplan for four units, the flow of both levels to GDS with 0 router violations, the
  engine's ECO stage ([runs/layout_r4.rst](runs/layout_r4.rst));
- whole sign-off runs of both levels in every mode, SIGNOFF PASS, and the own checks on their
  data apart from the three open items below; the supply report at full-rate bypass traffic
  (`make check-bypass`, review finding A5).

Open (in `signoff/pending`, each with its best figure and what limits it):
- the engine's routed setup in the flow, -0.078 ns on the maximum RC after three repairs of the
  routed layout (-0.419, -0.092, -0.078 ns), and the flat timing of both levels in func_on at the
  slow corner, -0.207 ns. Both are the path from `ks_sub_q` (the window's sub-stream port
  register) about 60 gates through the store's read and write grants to a bank's write enable,
  which the engine's own sign-off passes at +0.074 ns with its port budgets; a register on that
  path is the fix at its cause and needs an RTL change and a new layout;
- tx_clk insertion delay over the 2.85 ns margin target: top 2.976 ns, engine 2.923 ns at
  sign-off's extraction, within the requirement's 3.0 ns;
- the placement does not keep units 1 and 2 beside their banks in the east column, nor GHASH
  under the `gh_` pins: the flow places without regions, because every region tried left the
  global route far over capacity (runs/layout_r4.rst);
- surviving mutants: the engine's seven and the top's control 90 are answered in
  runs/mutants.rst, the top's other five keep their R = 7 verdicts and were not made again by
  hand at R = 4; the top-level bench alone catches 80% and 65% of the engine's mutants, below
  the bars that bind at a release;
- the ring rule lets grants settle 5 cycles apart (one block in 5) from some histories; the
  throughput runs stay at one in 4, and a rule that breaks such a run made four windows of the
  sweep late, so it is not used (doc/specification.rst, Keystream);
- coverage items that no legal input reaches (runs/coverage.rst);
- hand-off at R = 4 (`make handoff`, `make integration-tables`) and release 1.0 are not done.


## Using it

The test command, which CI runs, is:

    make ci

It runs the unit benches (`make unit`), the sign-off command on the RTL, bench, coverage and
mutants of both levels, the latency sweep (`make check-latency`), and the flow of the engine
through its clock tree with the top placed on the engine's views of that stage, then the early
sign-off on the placed layouts and the floorplan and scan check. The engine's routing and ECO
stages take over an hour, so CI leaves them, the routed slack check and the equivalence proof of
the final netlists to `make signoff`.

`make signoff` rebuilds both levels from a clean tree, checks the routed slack and router
violations against `signoff/pending`, proves the final netlists equivalent to the RTL, and runs
the whole sign-off of each level and the project's own checks (`make own-checks`): flat timing
across both levels, tx_clk insertion delay, supply current density, TopMetal spacing, scan shift
through every chain, the four-state reset run, the final-netlist domain-off simulation, the UPF
check, the latency sweep and the supply report at full-rate bypass traffic (`make check-bypass`).
`make check-cases` shows each check failing on its bad input from tests/cases.
`make check-antenna` runs the stricter antenna check of the top's GDS (over half an hour),
`make handoff` collects GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, IR maps and a manifest and
checks the top's Liberty against the routed layout, `make integration-tables` writes the
layout's tables of the integration notes, and `make model` runs the protocol models (outside CI;
it installs `rumur`).

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD, KLayout,
Yosys, Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`; and the team's synthesis,
layout, simulation and equivalence tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: lib (wrappers), engine, top |
| tb/ | top-level bench and its reference, the engine's bench; unit benches in tb/unit |
| model/ | Python reference model, self-test and vector generator |
| formal/ | Murphi models of the window and counter protocol |
| flow/ | constraints by mode, layout scripts per level, own checks, hand-off |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| designs/ | design descriptions for the sign-off command |
| runs/ | run table and records |
| tests/cases/ | test inputs written here |
