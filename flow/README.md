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

    make pnr                          # committed seed of the image (DEVICE_SEED, 1)
    make pnr SEEDS="1 2 3 4"          # four seeds side by side

`make pnr` fails unless the committed seed meets every clock with no hold
violation and passes its crossing check and, when other seeds are run, at
least one of them does too.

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

`flow/crossings.py` bounds them instead. `pnr.sh` runs it on every seed that
finished routing, writes its table of the plan's crossings and the routed
clock pairs to `crossings.txt` and adds its verdict to `summary.txt`. A pair
over its bound, a pair in no row of the plan, an absent expected pair or a log
it cannot read fails the seed as a missed clock does. Pairs from or to
`<async>` (pads, ECLKSYNCB STOP, the CLKDIVF reset) get no bound. The I/O
shell has other crossings and runs with `CROSSINGS=off`.

`flow/sta.py`, which does not decide the run, times each DP16KD pin on the
clock of the port that its name gives, and in the 36-bit mode both data buses
on the write clock and both outputs on the read clock. It stops on a pin of
neither port, on a dual-clock DP16KD without its data widths in the graph and
on a DSP block whose clock pins carry more than one net.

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

## Factory flash image

`make flash-image` writes `build/flash/fls_factory.bin`, the 16 MB file that
the factory writes into the configuration flash over JTAG. It takes the routed
result of the committed seed (`build/flow/seed<N>/fls.config`) and routes the
seed first only if its inputs changed. The build identity is the first eight
hexadecimal digits of `git rev-parse HEAD`, and the target fails outside a git
work tree. The identity is part of the command that `flow/hashrun.py`
compares, so a new commit patches the same routed result again, and synthesis
never sees it (design specification, section 7.6).

`flow/flash_image.py build` runs the steps in the following table.

| Step     | Command                                                                 | Result |
|----------|-------------------------------------------------------------------------|--------|
| Patch    | `ecpbram --from <placeholder> --to <contents>`, once per image          | `work/primary.config`, `work/golden.config` |
| Pack     | `ecppack --compress --usercode <identity>`, with `--bootaddr 0x400000` for the primary | `fls_primary.bit`, `fls_golden.bit` |
| Assemble | `ecpmulti --flashsize 128 --input <primary> --input <golden> --address 0x400000` | primary and golden images |
| Jump     | `ecpmulti` again with `--golden <golden> --goldenaddr 0x400000`         | jump table at 0xFFFF00 |
| Check    | `flow/flash_image.py check`, below                                      | `check.txt` |

Several tool details are not obvious:

- ecpbram takes the word width from the number of digits, so 18-bit words
  would be read as 20 bits with two all-zero columns, which it rejects. The
  contents are written as 512 words of 36 bits, two RAM words each.
- ecpbram reports neither a match nor a miss. The script therefore compares
  the block RAMs before and after. Exactly one must hold the placeholder, it
  must hold the patched words afterwards, and nothing else may change.
- ecppack takes `--usercode` in decimal only.
- ecpmulti reads every image and writes it back uncompressed, with the
  multi-boot bit set and BOOTADDR naming the next image (primary to 0x400000,
  golden to 0). An image of release 2.0 takes 2,205,881 bytes of its 4 MB
  region this way, against the 1.5 MB of the compressed `fls_primary.bit`
  that a field update writes. It puts 256 bytes of 0xFF ahead of each image.
- The installed ecpmulti writes the jump table only when `--golden` comes with
  at least one `--address`, and it aborts without one. The second run
  therefore places a third copy of the golden image at 0x800000, and only its
  last page, the jump table, is kept. The settings copies and the spare region
  stay erased.

`flow/flash_image.py check FILE [--identity HEX]` reads a factory file back
and fails with a message per fault. The identity defaults to the commit's.
The regions are checked as in the following table.

| Region          | Addresses            | Check |
|-----------------|----------------------|-------|
| Primary image   | 0x000000 to 0x3FFFFF | 256 bytes of 0xFF, then a bitstream that ecpunpack reads to an LFE5U-85F configuration inside the region |
| Golden image    | 0x400000 to 0x7FFFFF | The same |
| Settings A, B   | 0x800000 to 0x81FFFF | Erased (0xFF) |
| Spare           | 0x820000 to 0xFEFFFF | Erased |
| Jump table      | 0xFF0000 to 0xFFFFFF | Erased up to 0xFFFF00, then the jump bitstream naming 0x400000, then erased |

In each image the identity RAM is the one block RAM whose words 3 to 1023
hold the placeholder. Its words 0 and 1 must give the identity, equal to the
USERCODE, and its word 2 must hold the golden bit, 0 in the primary and 1 in
the golden image. BOOTADDR must be 0x400000 in the primary and 0 in the golden
image.

`test-identity-patch` runs the same path in CI, in about 95 s, on a design of
the identity RAM alone (`flow/demo/identity_demo_top.sv` around
`rtl/build_identity.sv`), routed on the LFE5U-85F with the frozen LPF. Built
with zero and two copies of the RAM, `build` must stop with the number found.
With one copy the factory file must pass its check, and each of the planted
faults in `tests/cases/flash_image_faults.json` must fail it with the expected
message (golden or primary image moved, a cut bitstream, written settings or
spare, a wrong or missing jump table, a short file, another commit's
identity, USERCODE and RAM apart, wrong golden bits, an unpatched RAM and no
identity RAM). The test also regenerates the placeholder and compares it
with `rtl/rom/identity.hex`, and synthesizes the design again with `GIT_DIR`
naming a throwaway repository of another commit. The netlist MD5 and the
synthesis command of `fls_top` must not change.

The device's own fallback to the golden image is not exercised, because it
needs a board.

## Packages

The placement picture needs `rsvg-convert` (Debian package `librsvg2-bin`).
The make targets install nothing.
