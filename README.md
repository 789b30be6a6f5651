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

The routed top with the engine inside it (supply straps hidden), from the top of 397ddaf with
the engine of 3f2c936 (`make runs/layout.png`).

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design runs at R = 4 (four round units), at full size, on the outline declared below.
Both levels pass the whole sign-off on the RTL of f224ad9 with the benches of 3d54a4e: SIGNOFF
PASS for `ide_engine` on its layout of 3f2c936 (third whole run) and for `ide_tx` on its layout
of 397ddaf, built on those engine views (second whole run), recorded in
[runs/signoff_whole.rst](runs/signoff_whole.rst), tenth round, and
[runs/signoff.csv](runs/signoff.csv). Every own check passes on the same runs but one: tx_clk
reaches the engine's latest register at 3.028 ns, over the requirement's 3.0 ns and the 2.85 ns
to which the trees were to be built; the top's latest register meets both at 2.833 ns. It stays
in `signoff/pending`. The figures of the earlier R = 4 layouts (9d73413, ninth round) and of R = 7
are kept only as the record in runs/.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.582 ns, top +0.691 ns; recovery passes | whole runs: engine of 3f2c936, top of 397ddaf, benches of 3d54a4e |
| hold, slow and fast corners | >= 0 | engine +0.020 ns, top +0.199 ns | same |
| flat timing across both levels (own check) | >= 0 | func_on slow setup +0.188 ns (a reset recovery path in the top), hold +0.324 ns; func_on fast hold +0.001 ns; func_off and scan_shift pass | own checks on the same runs |
| tx_clk insertion delay, both domains, slow corner (own check) | <= 3.0 ns, built to 2.85 ns | top 2.833 ns; engine 3.028 ns (0.560 ns to the engine's pin, 2.468 ns inside), open, pending | same |
| static IR drop at the workload's power, per level | <= 0.8% | top VDD 0.124%, VDD_SW 0.276%, VSS 0.416%; engine VDD_SW 0.072%, VSS 0.083% | whole runs |
| IR drop of each rail at 1.25 times that power, both levels | <= 2% | VDD 0.16%, VDD_SW 0.43%, VSS 0.63% (top and engine added) | `make handoff` on the same runs |
| supply current density at 1.25 times that power (own check) | <= 70% of the DC limit | at most 26.7% (VSS, Metal1, top); 25.9% (VDD) with full-rate bypass activity | own checks |
| DRC, LVS | clean | both levels clean (the top with the engine as a black box that its own run passed) | whole runs |
| slew, capacitance, fanout | within Liberty limits | both levels pass | same |
| clock port skew | <= 0.5 ns | engine 0.328 ns, top 0.084 ns | same |
| scan shift through every chain, power-good low (own check) | passes | 7 chains (77, 3,363, 3,362 and 4 of 4,295 flops), 256 bits through each | own checks |
| four-state reset run, domain-off final-netlist simulation, UPF (own checks) | pass | RTL and synthesized netlists; 4 bypass TLPs with the engine off; UPF reads onto the routed top | same |
| egress busy, back-to-back 256-byte writes | >= 48% (ring bound 51.4%) | 51.47% in workload, 49.18% in one_stream (N = 1, 2), 50.08% in headers3 (3-DW, goal 47%) | whole runs |
| MAC latency from the first presentation of a window's last payload beat | <= 12 cycles | 11 in workload, 12 in latency and one_stream, 9 in headers3; latency sweep (own check, 110 runs) at most 12 | whole runs; own checks |
| bench, coverage, mutants, final-netlist simulation | pass, >= 90%, 85% and 70% | 12 of 12 top runs and 3 engine runs; coverage top 98.6% lines, 97.9% branches, engine 99.9% and 99.6%; mutants top 27 of 30 and 16 of 20, engine 26 of 30 and 15 of 20; gate-level runs pass at both levels | whole runs |
| unit benches (`make unit`, in CI) | pass | 6 of 6 | `make unit` on 26a8718 |
| logic cells, engine / top (sign-off's count) | 225,000 / 49,500 (1.5 times 150,000 / 33,000) | 128,151 / 24,915 (synthesis 138,474 / 26,353) | whole runs |
| placed slack, slow corner | >= about -0.4 ns | engine +0.471 ns, top +0.467 ns | flow: engine 3f2c936, top 397ddaf |
| routed slack and router violations in the flow | >= 0, 0 | engine +0.715 ns on the maximum RC (ECO stage), top +0.618 ns; 0 violations at both levels | same |
| power at the workload, typical corner |  | 197.3 mW for the top with the engine (engine alone 171.7 mW) | whole runs |

## Status

RTL freeze was declared again at fb6283b, the RTL of R = 4. One RTL change followed, at
f224ad9, with its reason from the reports: the engine's routed flow setup (-0.078 ns on the
layouts of 9d73413) and the flat timing check (-0.207 ns) missed on one path from the window's
sub-stream port register through the prep table's 96-bit IV compare to a bank's write enable.
The compare is now made a cycle ahead and registered, with an assertion that holds it to the
direct compare; the benches' figures did not move. The commits after it changed benches,
documents and the flow, not the RTL. The outline that the layout keeps is the engine's core of
3038.40 um by 1462.86 um (6330 sites by 387 rows, die 3048.00 um by 1477.98 um) and the top's
die of 3128.64 um by 1956.78 um (1.60 to 1), sized from the R = 4 netlists at 62% starting
utilization ([doc/floorplan.rst](doc/floorplan.rst)). Later RTL changes need a reason from a
report, a review or a failing test.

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
- the floorplan for four units, the flow of both levels to GDS with 0 router violations and
  every flow figure met (`python3 flow/check/flow_results.py`: FLOW RESULTS PASS), the engine's
  ECO stage ([runs/layout_r4.rst](runs/layout_r4.rst));
- whole sign-off runs of both levels in every mode (engine of 3f2c936, top of 397ddaf), SIGNOFF
  PASS, and every own check on their data but the engine's insertion; the top's tree aims at the
  engine's mean port-register arrival, and the top's insertion (2.833 ns) meets its target; flat timing across both levels passes in every
  mode and corner; the supply report at full-rate bypass traffic (`make check-bypass`, review
  finding A5); the equivalence proofs of both levels' final netlists (`make equivalence`);
- the hand-off views of those runs (`make handoff`, boundary check within 4.0 ps) and the
  integration tables from them (`make integration-tables`), both run in a checkout with
  documentation changes not yet committed.

Open (in `signoff/pending`, each with its best figure and what limits it):
- tx_clk insertion delay in the engine: 3.028 ns at sign-off's extraction, over the
  requirement's 3.0 ns and the 2.85 ns target (the top meets both at 2.833 ns). The engine's
  routed tree reaches its latest registers 0.4 ns after its mean, through trunk nets that the
  router took round the bank pairs. Five attempts are recorded (runs/layout_r4.rst); the
  layouts of 9d73413 met 3.0 ns (2.976 and 2.923 ns) but missed flat timing, which the RTL
  change of f224ad9 fixed;
- the placement does not keep units 1 and 2 beside their banks in the east column, nor GHASH
  under the `gh_` pins: the flow places without regions, because every region tried left the
  global route far over capacity (runs/layout_r4.rst);
- surviving mutants: the engine's nine and the top's control 90 are answered in
  runs/mutants.rst, where control 106 and the lost reset of control 104 have no test; the top's
  other survivors keep their R = 7 verdicts and were not made again by hand at R = 4; the
  top-level bench alone catches 76.7% and 55.0% of the engine's mutants, below the bars that
  bind at a release;
- the ring rule lets grants settle 5 cycles apart (one block in 5) from some histories; the
  throughput runs stay at one in 4, and a rule that breaks such a run made four windows of the
  sweep late, so it is not used (doc/specification.rst, Keystream);
- coverage items that no legal input reaches (runs/coverage.rst);
- hand-off from a clean checkout and release 1.0 are not done; the kit's extra DRC rules were
  not run on these layouts.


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
It runs every own check even where one fails, so while the engine's insertion delay is open it
ends failing on the insertion check alone.
The flow of both levels took 35 minutes at twelve threads on the machine of the tenth round.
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
