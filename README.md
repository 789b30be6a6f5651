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

The routed top with the engine inside it (supply straps hidden), from the layouts of 4cbdf8c
(`make runs/layout.png`).

The specification, interface, integration notes and the design review table are in
[doc/](doc/index.rst); the floorplan and its sizes are derived in
[doc/floorplan.rst](doc/floorplan.rst).

## Targets and results

The design runs at R = 4 (four round units), at full size, on the outline declared below. The
figures come from the layouts of 4cbdf8c (`make THREADS=7 layout`), built on the RTL of 3c0a748 (the six RTL faults
mended, [runs/rtl_faults.rst](runs/rtl_faults.rst); 4c1f865 after it changes one RTL comment only,
and the synthesized netlists came out the same),
with the benches of 68969e1, and from the whole sign-off runs and own checks on them, recorded
in [runs/signoff_whole.rst](runs/signoff_whole.rst), thirteenth round, and
[runs/signoff.csv](runs/signoff.csv). Both levels pass every sign-off check. tx_clk reaches the
engine's latest clock pin (a bank's) at 2.459 ns and the top's at 2.201 ns, within the requirements' 3.0 ns
and the 2.85 ns that the trees are built to (the project's insertion check passes). Two targets
are missed: flat timing across both levels fails by 0.111 ns at the slow corner on one path
inside the engine, and the design places about 153,000 logic cells against the requirements'
105,000. The figures of
earlier layouts are kept only as the record in runs/.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | >= 0 | engine +0.179 ns, top +0.385 ns; recovery passes | whole runs on the layouts of 4cbdf8c |
| hold, slow and fast corners | >= 0 | engine +0.047 ns, top +0.199 ns | same |
| flat timing across both levels (own check) | >= 0 | func_on slow setup **-0.111 ns** (engine/u_ghash.y_value[98] to engine/u_ghash.partial[105], inside the engine), **check fails**, hold +0.299 ns; func_on fast hold +0.023 ns; func_off (setup +0.014 ns) and scan_shift pass | own checks on the passing whole runs of the same layouts |
| tx_clk insertion delay, both domains, slow corner (own check) | <= 3.0 ns, built to 2.85 ns | top 2.201 ns; engine 2.459 ns (0.597 ns to the engine's pin, 1.862 ns inside, at a bank's clock pin), check passes | same |
| static IR drop at the workload's power, per level | <= 0.8% | top VDD 0.15%, VDD_SW 0.29%, VSS 0.44%; engine VDD_SW 0.16%, VSS 0.09% | whole runs, over the back-to-back writes (28,660 to 80,356 ns of the workload run) |
| IR drop of each rail at 1.25 times that power, both levels | <= 2% | VDD 0.18%, VDD_SW 0.48%, VSS 0.65% (top and engine added), on the layouts of 7c2ab5e; not made again on later layouts | `make handoff` on the eleventh round's runs |
| supply current density at 1.25 times that power (own check) | <= 70% of the DC limit | at most 32.0% (VSS, Metal1); 29.5% (VDD) with full-rate bypass activity | own checks on the passing whole runs |
| DRC, LVS, antennas | clean | both levels clean (the top with the engine as a black box that its own run passed) | whole runs |
| slew, capacitance, fanout | within Liberty limits | both levels pass | same |
| clock port skew | <= 0.5 ns | engine 0.226 ns, top 0.093 ns | same |
| scan shift through every chain, power-good low (own check) | passes | 7 chains (77, 3,359, 3,359, 4,297, 4,297, 4,297 and 4,294 flops), 256 bits through each | own checks on the passing whole runs |
| four-state reset run, domain-off final-netlist simulation, UPF (own checks) | pass | RTL and synthesized netlists; 4 bypass TLPs with the engine off; UPF reads onto the routed top | same |
| egress busy, back-to-back 256-byte writes | >= 48% (ring bound 51.4%) | 51.45% in workload, 49.18% in one_stream (N = 1, 2), 50.06% in headers3 (3-DW, goal 47%); from some histories the ring settles at one block in 5 cycles, which holds such writes to about 41%, four fifths of the ring bound (derived, no run makes that history) | whole runs |
| MAC latency from the first presentation of a window's last payload beat | <= 12 cycles in every window | 11 in workload, 12 in latency and one_stream, 9 in headers3; latency sweep (own check, 140 runs of latency, keys, workload, one_stream and headers3) at most 12 | whole runs; own checks |
| bench, coverage, mutants, final-netlist simulation | pass, >= 90%, 85% and 70% | 12 of 12 top runs and 3 engine runs; coverage top 98.4% lines, 97.8% branches, engine 99.9% and 99.6%; mutants top 27 of 30 and 16 of 20, engine 26 of 30 and 15 of 20; gate-level runs pass at both levels | whole runs |
| unit benches (`make unit`, in CI) | pass | 6 of 6 | `make unit` on 3c0a748 |
| logic cells as placed, both levels | about 105,000 (requirements) | 153,053 (engine 127,479, top 25,574; synthesis 137,905 and 26,913), **missed**; within the sign-off check's bound of 225,000 and 49,500 (1.5 times the plan's 150,000 and 33,000) | whole runs |
| placed slack, slow corner | >= about -0.4 ns | engine +0.506 ns, top +0.400 ns | flow of 4cbdf8c |
| routed slack and router violations in the flow | >= 0, 0 | engine +0.568 ns on the maximum RC (ECO stage), final +0.687 ns, top +0.434 ns; 0 violations at both levels | same |
| power at the workload's back-to-back writes, typical corner |  | 211.5 mW for the top with the engine (engine alone 183.5 mW) | whole runs |

## Status

RTL freeze was declared again at fb6283b, the RTL of R = 4. The RTL changes after it each have
their reason from a report or a failing test. At f224ad9 the window start's IV compare was
registered, because the engine's routed setup and flat timing missed on it. From 1c7539b to
38ef0c5 six faults were mended, each with a test that failed before its mend
([runs/rtl_faults.rst](runs/rtl_faults.rst)): a started window kept after a STREAM_CTRL write
during its first TLP's first-beat hold, a stale H after a key load at a prep's ring exit, MAC
words lost at power-down, cuts recorded late, short isolation requests that never reset the
engine, and a MAC 15 cycles late behind another sub-stream's prep. The outline that the layout
keeps is the engine's core of 3038.40 um by 1462.86 um (6330 sites by 387 rows, die 3048.00 um
by 1477.98 um) and the top's die of 3128.64 um by 1956.78 um (1.60 to 1), sized from the R = 4
netlists at 62% starting utilization ([doc/floorplan.rst](doc/floorplan.rst)).

Closed:
- specification at R = 4 and interface, with the window commit rule, the prep and first-beat
  rules that bound the MAC latency, and the power rules of the mends; the review table with A1
  to A5, the Python reference model and the Murphi models of the window and counter protocol
  (`make model`);
- the RTL of both levels at R = 4 and full size; the top-level bench (twelve runs) and the
  engine's bench (three runs, with the ring's entry rule asserted), all passing; the latency
  sweep as a committed check (`make check-latency`, in CI and in `make signoff`), every window of
  every run within 12 cycles;
- the six unit benches in CI; coverage and mutants of both levels, both above their bars
  ([runs/mutants.rst](runs/mutants.rst));
- the floorplan for four units, the flow of both levels to GDS with 0 router violations and
  every flow figure met (`python3 flow/check/flow_results.py`: FLOW RESULTS PASS), the engine's
  ECO stage and its final stage's hold repair (as sign-off reads the fast corner) and antenna repair ([runs/layout_r4.rst](runs/layout_r4.rst));
- the engine's clock tree, built and routed with its trunk nets on Metal4 and Metal5 at twice the
  width and spacing (7 levels), and the scan enable tree's far loads buffered on the routed
  wires (runs/layout_r4.rst, thirteenth round);
- whole sign-off runs of both levels in every mode on the layouts of 4cbdf8c, SIGNOFF PASS, with
  power, IR drop and current density taken over the workload's back-to-back writes; the own checks on their data but
  flat timing: the tx_clk insertion delay in both domains (`make check-insertion`), current
  density, TopMetal spacing, scan, reset, domain-off, UPF, the latency sweep (140 runs) and the
  supply report at full-rate bypass traffic (`make check-bypass`: 214.0 mW, VDD 0.15%, current
  29.5% on VDD);
- the hand-off views (`make handoff`, boundary check within 4.0 ps) and the integration tables
  (`make integration-tables`) were made from the eleventh round's layouts (7c2ab5e) and their
  whole runs, and were not made again on later layouts.

Open (in `signoff/pending` where a check measures it, each with its best figure and what
limits it):
- flat timing across both levels, func_on at the slow corner: -0.111 ns on one path inside the
  engine (engine/u_ghash.y_value[98] to engine/u_ghash.partial[105]), where the engine's own
  sign-off reads +0.179 ns; the flat check fails (`make check-flat`). The launching register
  sits on the engine's latest branch and the capturing one on an early one, 0.36 ns of skew
  against the path once vias are read at the LEF's resistance, which the flow's repairs do not
  read for setup (their +0.687 ns is on the kit's via values). The layouts of 3b06cbf passed it
  at +0.064 ns but missed the insertion check (2.891 ns); the next step is a setup repair on
  the routed engine read as sign-off reads the slow corner, which was not run;
- the size: 153,053 logic cells as placed against the requirements' about 105,000
  ([runs/size_r4.rst](runs/size_r4.rst) gives the plan's count by unit);
- the placement does not keep units 1 and 2 beside their banks in the east column, nor GHASH
  under the `gh_` pins: the flow places without regions, because every region tried left the
  global route far over capacity (runs/layout_r4.rst);
- surviving mutants: the engine's nine and the top's control 90 are answered in
  runs/mutants.rst; control 106 has no test, since every input that shows it breaks the
  interface's start rule, and control 104 survives the check although a hand copy of it fails
  the new engine resets of the `idle` run; the top's other survivors keep their R = 7 verdicts
  and were not made again by hand at R = 4; the top-level bench alone catches 76.7% and 55.0% of
  the engine's mutants, below the bars that bind at a release;
- the ring rule lets grants settle 5 cycles apart (one block in 5) from some histories, which
  would hold back-to-back 256-byte writes to about 41% egress busy; the throughput runs stay at one in
  4, and a rule that breaks such a run made four windows of the sweep late, so it is not used
  (doc/specification.rst, Keystream);
- a long TLP of 32 to 43 DWs that opens a window waits 5 cycles at ingress after its start, and
  the 8, 10 and 14 cycle bounds of Preps rest on an enumeration and the sweep, not on a proof;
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
It runs every own check even where one fails.
In the thirteenth round the engine's tree, route, ECO and final stages and the whole top took
about 75 minutes at seven threads, with a second layout beside it on the other seven cores.
The trial script of the closing repair's later clocks (flow/ide_engine/trial_later_clocks.tcl)
stays outside the flow and CI; it runs on the engine's ECO database of 76f869b.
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
