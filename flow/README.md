# Implementation flow

The flow synthesizes with Yosys (`read_slang`, `synth_ecp5`), places and routes
with nextpnr-ecp5 on the LFE5U-85F-7BG554 against `constraints/fls.lpf`, and
packs the bitstream with ecppack. Every stage is a plain shell script that the
make fragment `mk/flow.mk` calls.

## Targets

| Target           | Stage                                                       | In CI |
|------------------|-------------------------------------------------------------|-------|
| `synth`          | Synthesis of `fls_top` from every `rtl/*.sv`                | Yes, through `pack` |
| `pack`           | nextpnr `--pack-only` of `fls_top` with the LPF             | Yes, once `fls_top` exists |
| `pnr`            | Place and route of every seed in `SEEDS`, in parallel       | No    |
| `picture`        | Placement PNG of the committed seed                         | No    |
| `pack-io-shell`  | Synthesis and packing of the I/O shell with a counter core  | Yes   |
| `pnr-io-shell`   | Place and route of the same, with its placement PNG         | No    |
| `test-io-shell`  | Self-checking testbench of the I/O shell (Icarus)           | Yes   |
| `check-pins`     | Pin plan check, then eight planted LPF faults               | Yes   |

`synth` writes `build/flow/fls_top.json` and the cell counts in
`build/flow/synth_util.txt`. `pnr` writes one directory per seed
(`build/flow/seed<N>/`) with the nextpnr log, the JSON report, the placement
SVG, the bitstream and `summary.txt`, then the seed table `build/flow/seeds.txt`,
and copies the committed seed's bitstream to `build/flow/fls_top.bit`.

    make pnr                          # committed seed of the image (DEVICE_SEED, 2)
    make pnr SEEDS="1 2 3 4"          # four seeds side by side

`make pnr` fails unless the committed seed meets every clock with no hold
violation and, when other seeds are run, at least one of them does too.

## Packing in CI

Full place and route takes too long for CI, and ecppack needs a routed design.
The CI step is therefore `nextpnr-ecp5 --pack-only` with the LPF and without
`--lpf-allow-unconstrained`. It still fails on a port without a site, an I/O
standard or site that the device rejects, an edge clock that cannot reach its
CLKDIVF, a PLL that cannot be placed and a primitive that does not pack. It
does not check placement density, routing or timing, which only `pnr` covers.
It takes about 10 s for the I/O shell.

## Report

`flow/report.py` writes Fmax per clock, utilisation (LUT4, TRELLIS_FF, DP16KD,
MULT18X18D and the clock resources) and the five worst paths. It exits non-zero
on a missing report section, an unreadable report or log, a clock below its
target or below its LPF constraint, a target clock missing from the report, a
hold violation or an error line in the log. Cross-domain paths are listed but
not constrained, because nextpnr does not time them.

## Out-of-context runs

    flow/ooc.sh <top> <outdir> <freq MHz> <source files...>

The script synthesizes the unit, places and routes it with `--out-of-context`
at the given frequency, and fails if any clock misses it. The result is in
`<outdir>/<top>.ooc.txt`.

## Rerun on content

`flow/hashrun.py` runs a stage only when the bytes of its inputs, the command
line or the tool binaries change. The `pnr` targets and `flow/ooc.sh` use it,
so a touched but unchanged source, or a resynthesis that gives the same
netlist, does not start a new place and route.

## Primitives in synthesis

`read_slang` sees the parameters of a primitive only from a module it has read.
The flow reads `sim/ecp5/*.v` with `--blackboxed-module`, so each model gives
the ports and parameters of its primitive and its body is ignored. Every
parameter a model declares reaches the netlist, so the models declare only
parameters that the Yosys primitive also has. Localparams are removed again
with `setparam -unset`.

## Packages

The placement picture needs `rsvg-convert` (Debian package `librsvg2-bin`).
The make targets install nothing.
