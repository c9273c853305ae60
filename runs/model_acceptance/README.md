# Model Acceptance Run

Sections 1 to 3 are the record of release 1.0, at 20 kept bins. Section 4 is the run at 22 kept bins, the width of the product image.

## 1 Run

The run checks bearing accuracy and peak sidelobes of the bit-exact model against the floating-point model of the same beamformer, with 20 kept bins (first bin 20) and the nominal tables at 1500 m/s.

| Item | Value |
|---|---|
| Command | `make model-accept` (runs `python3 model/accept.py`) |
| Commit | 5c1a64d with the lane and twiddle products truncated at bit 14 (specification, sections 4.4 and 4.7) |
| Python, NumPy | 3.11.7, 2.4.6 |
| Run time | about 2 s |

Each target is a far-field pulse of 1000 counts peak at 576 kHz with a 300 kHz (-6 dB) Gaussian envelope, with 1 LSB rms of noise before 12-bit quantisation. The pulse is centred in the frame of hop 8 after the coarse delays, and the tables are committed before hop 1, so the line of hop 8 carries no flags. Targets sit at the centre of every sector and at every sector boundary (plus or minus 0.0625 from the centre). A boundary target is simulated once and counted in both sectors that share it.

The bearing estimate is the vertex of a parabola fitted to the power in dB of the peak beam and its two neighbours on the uniform 96-beam grid. At beams 0 and 95 the three beams at the end of the fan are used. The peak sidelobe level is the largest power more than 6 beams from the peak beam, relative to the peak. Six beams is the first null of the Taylor aperture at the lowest kept bin. A target passes when its bit-exact bearing error is at most 0.25 beam spacing and its bit-exact peak sidelobe lies within 1 dB of the floating-point one.

## 2 Results

The following table gives the figures per sector. Errors are in beam spacings (0.0078125).

| Sector | Target | Bearing | Peak beam | Error, bit-exact | Error, float | PSL bit-exact (dB) | PSL float (dB) | PSL difference (dB) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 0 | lower edge |  -0.3750 |    0 | +0.117 | +0.116 | -19.79 | -19.79 | +0.00 | pass |
| 0 | centre     |  -0.3125 |    8 | +0.001 | +0.001 | -19.91 | -19.87 | -0.04 | pass |
| 0 | upper edge |  -0.2500 |   16 | +0.094 | +0.092 | -15.80 | -15.82 | +0.02 | pass |
| 1 | lower edge |  -0.2500 |   16 | +0.094 | +0.092 | -15.80 | -15.82 | +0.02 | pass |
| 1 | centre     |  -0.1875 |   24 | +0.012 | +0.012 | -16.76 | -16.76 | +0.00 | pass |
| 1 | upper edge |  -0.1250 |   32 | +0.074 | +0.076 | -16.59 | -16.63 | +0.03 | pass |
| 2 | lower edge |  -0.1250 |   32 | +0.074 | +0.076 | -16.59 | -16.63 | +0.03 | pass |
| 2 | centre     |  -0.0625 |   39 | -0.003 | -0.003 | -23.57 | -23.56 | -0.00 | pass |
| 2 | upper edge |  +0.0000 |   48 | +0.001 | +0.000 | -23.68 | -23.67 | -0.02 | pass |
| 3 | lower edge |  +0.0000 |   48 | +0.001 | +0.000 | -23.68 | -23.67 | -0.02 | pass |
| 3 | centre     |  +0.0625 |   56 | +0.002 | +0.003 | -23.55 | -23.56 | +0.01 | pass |
| 3 | upper edge |  +0.1250 |   63 | -0.075 | -0.076 | -16.61 | -16.62 | +0.02 | pass |
| 4 | lower edge |  +0.1250 |   63 | -0.075 | -0.076 | -16.61 | -16.62 | +0.02 | pass |
| 4 | centre     |  +0.1875 |   71 | -0.013 | -0.012 | -16.76 | -16.76 | +0.00 | pass |
| 4 | upper edge |  +0.2500 |   79 | -0.092 | -0.091 | -15.81 | -15.82 | +0.01 | pass |
| 5 | lower edge |  +0.2500 |   79 | -0.092 | -0.091 | -15.81 | -15.82 | +0.01 | pass |
| 5 | centre     |  +0.3125 |   87 | -0.000 | -0.001 | -19.91 | -19.87 | -0.04 | pass |
| 5 | upper edge |  +0.3750 |   95 | -0.115 | -0.115 | -19.83 | -19.80 | -0.03 | pass |

The script ends with `20 kept bins, 18 targets, 0 misses`. The largest bearing error is 0.117 beam spacing, at the lower end of the fan, and the largest sidelobe difference is 0.04 dB. The same run with `--bins 22` also reports no misses.

The products of the beam lanes and of the FFT twiddle stages are truncated at bit 14 before they are summed and rounded. The following table compares the run with the earlier one on f39f914, which used the full products.

| Figure | f39f914, full products | 5c1a64d, truncated at bit 14 | Limit |
|---|---|---|---|
| Largest bearing error (beam spacing) | 0.115 | 0.117 | 0.25 |
| Largest sidelobe difference (dB) | 0.04 | 0.04 | 1.0 |
| Misses at 20 and 22 bins | 0, 0 | 0, 0 | 0 |

A truncation at bit 15 gave 0.115 beam spacing and 0.04 dB on the same targets, but it doubles the mean error of each component from 0.125 to 0.25 LSB, so bit 14 was kept. The peak beam of the boresight target moved from 47 to 48, and that of the sector 5 centre from 88 to 87. Both targets lie exactly halfway between two beams, so the peak beam follows the smallest change in power, and their bearing errors stay below 0.002 beam spacing.

Note that the peak sidelobes (-15.8 to -23.7 dB) lie well above the -30 dB of the Taylor taper. They are grating lobes of the 8 mm subarray spacing, which the subarray pattern only partly suppresses, and both models show them equally. Boundary targets are biased by up to 0.115 beam spacing toward the sector whose subarrays are steered closer to them, in both models.

## 3 Not Checked

The run uses one noise seed per target, one amplitude and the tables of 1500 m/s with a scene at the same sound speed. Targets between sector centre and boundary, several targets in one frame, and boards sampling at a different divider phase were not part of this run. The RTL is not involved here.

## 4 Run at 22 Kept Bins

The product image keeps 22 bins, so `make model-accept` now runs at 22 bins by default (`--bins 20` repeats the release 1.0 run). The script prints the width and kept bins first and stops with an error when a bit-exact line or the floating-point beams carry another number of bins. Targets, noise seeds, tables and the pass rule are those of section 1. The kept bins are 20 to 41, so the lowest kept bin and with it the six-beam main lobe of the sidelobe search are unchanged.

| Item | Value |
|---|---|
| Command | `make model-accept` |
| Tree | 581e1be (f5d576e with the 22-bin acceptance script and model tests) |
| Python, NumPy | 3.11.7, 2.4.6 |
| Run time | about 2 s |

The script begins with `nb 22, kept bins 20 to 41` and ends with `22 kept bins, 18 targets, 0 misses`. The following table gives the figures per sector.

| Sector | Target | Bearing | Peak beam | Error, bit-exact | Error, float | PSL bit-exact (dB) | PSL float (dB) | PSL difference (dB) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 0 | lower edge |  -0.3750 |    0 | +0.114 | +0.112 | -19.79 | -19.80 | +0.00 | pass |
| 0 | centre     |  -0.3125 |    8 | +0.001 | +0.001 | -19.95 | -19.90 | -0.04 | pass |
| 0 | upper edge |  -0.2500 |   16 | +0.094 | +0.092 | -15.82 | -15.84 | +0.02 | pass |
| 1 | lower edge |  -0.2500 |   16 | +0.094 | +0.092 | -15.82 | -15.84 | +0.02 | pass |
| 1 | centre     |  -0.1875 |   24 | +0.012 | +0.012 | -16.80 | -16.80 | +0.00 | pass |
| 1 | upper edge |  -0.1250 |   32 | +0.074 | +0.076 | -16.54 | -16.57 | +0.03 | pass |
| 2 | lower edge |  -0.1250 |   32 | +0.074 | +0.076 | -16.54 | -16.57 | +0.03 | pass |
| 2 | centre     |  -0.0625 |   39 | -0.003 | -0.003 | -23.60 | -23.60 | -0.00 | pass |
| 2 | upper edge |  +0.0000 |   48 | +0.001 | +0.000 | -23.71 | -23.69 | -0.02 | pass |
| 3 | lower edge |  +0.0000 |   48 | +0.001 | +0.000 | -23.71 | -23.69 | -0.02 | pass |
| 3 | centre     |  +0.0625 |   56 | +0.002 | +0.003 | -23.58 | -23.59 | +0.01 | pass |
| 3 | upper edge |  +0.1250 |   63 | -0.075 | -0.076 | -16.55 | -16.57 | +0.01 | pass |
| 4 | lower edge |  +0.1250 |   63 | -0.075 | -0.076 | -16.55 | -16.57 | +0.01 | pass |
| 4 | centre     |  +0.1875 |   71 | -0.013 | -0.012 | -16.80 | -16.80 | +0.00 | pass |
| 4 | upper edge |  +0.2500 |   79 | -0.092 | -0.091 | -15.83 | -15.84 | +0.01 | pass |
| 5 | lower edge |  +0.2500 |   79 | -0.092 | -0.091 | -15.83 | -15.84 | +0.01 | pass |
| 5 | centre     |  +0.3125 |   87 | -0.000 | -0.001 | -19.94 | -19.90 | -0.04 | pass |
| 5 | upper edge |  +0.3750 |   95 | -0.112 | -0.112 | -19.83 | -19.81 | -0.02 | pass |

The largest bearing error is 0.114 beam spacing, again at the lower end of the fan, and the largest sidelobe difference is 0.04 dB. Every peak beam is the same as at 20 bins. The following table compares the two widths on the same targets.

| Figure | 20 bins, release 1.0 | 22 bins | Limit |
|---|---|---|---|
| Largest bearing error (beam spacing) | 0.117 | 0.114 | 0.25 |
| Largest sidelobe difference (dB) | 0.04 | 0.04 | 1.0 |
| Peak sidelobe, bit-exact (dB) | -15.80 to -23.68 | -15.82 to -23.71 | |
| Misses | 0 | 0 | 0 |

The 20-bin run on the same tree gives the table of section 2 digit for digit, and the script of f5d576e run with `--bins 22` gives the table above, because the model arithmetic is the same. Two checks of the script were seen to fail on planted inputs in a copy of the tree. With the bit-exact model built at 20 bins while the script asked for 22, it stopped with `bit-exact line has 20 bins, not 22` and exit status 1. With every sigma entry scaled by 1.3, it reported `22 kept bins, 18 targets, 18 misses` and exit status 1.

Section 3 applies unchanged. The RTL is not involved here, so the 22-bin image itself is left to the top-level cases and the full-rate run, which this record does not cover.

## 5 Run V

Run V (`make -k -j10 results` on a fresh clone of 3ac3a4b) ran
`make model-accept` at 22 kept bins: 18 targets, none missed, worst bearing
error 0.114 beam spacing and sidelobes within 0.04 dB of the floating-point
model, the figures of section 4.

```
22 kept bins, 18 targets, 0 misses
```

## 6 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the table of
run V line for line: 22 kept bins, 18 targets, no miss, worst bearing error
0.114 beam spacing and sidelobes within 0.04 dB of the floating-point model.
