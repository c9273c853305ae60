<!--
============================================================================
README.md
Corner-turn FIFO occupancy and overflow run
============================================================================
-->

# Corner-Turn FIFO Occupancy

## 1 Run

The run drives the spectrum corner turn from three real fft_unit instances, once with 20 kept bins and once with 22, on the subarray-sum stream of the corner-turn unit testbench (hops 5 to 13, six sector strobes per sample period, random and tone data). A third corner turn with 20 bins is driven directly with a hop that overfills its FIFOs. The peak occupancy is the peak_occupancy output of each corner_turn_fifo, read at the end of the simulation.

| Item         | Value                                                     |
|--------------|-----------------------------------------------------------|
| Command      | `make test-unit-corner-turn`                              |
| Case         | tests/cases/corner_turn.json                              |
| Simulator    | Verilator 5.046 (`--binary`), Python 3.11.7, NumPy 2.4.6  |
| Run time     | about 35 s, most of it the Verilator build                |

## 2 Results

Each FFT unit emits its 2 NB values of a transform in 2 NB consecutive cycles, once every 128 cycles, and the three units run in step. The shading path removes one value per cycle in turn, so every FIFO gains two values in three cycles during a burst and loses one in three between bursts. At 20 bins a burst leaves 27 values, which drain in 80 of the 88 idle cycles. At 22 bins a burst leaves 29 and only 28 drain in the 84 idle cycles, so about one value per transform is carried over and the peak grows through the 15 transforms of a hop. The measured peaks are given in the following table.

| Kept bins | Unit 0 | Unit 1 | Unit 2 | Depth | Overflow |
|----------:|-------:|-------:|-------:|------:|----------|
|        20 |     27 |     27 |     27 |   512 | none     |
|        22 |     48 |     48 |     49 |   512 | none     |

The peak at 22 bins is below a tenth of the FIFO depth. The FIFOs are empty again well before the first burst of the next hop.

The overflow hop (hop 100) sends 1000 values per unit in 1000 consecutive cycles. Every FIFO reaches 512, the assertion fires 466 times, and the hop is retired with its overflow flag set. Hop 101 follows 300 cycles after the last value of hop 100, while hop 100 is still draining, and carries the ping token. Its values are written with the new shading bank and hop parity 1, those of hop 100 with the old bank, and hop 101 is retired without the overflow flag. The testbench log shows:

```
[294685000] %Error: corner_turn_fifo.sv:121: Assertion failed in tb_corner_turn.g_turn[2].u_turn.g_unit[1].u_fifo: corner_turn_fifo: full, bin of hop 100 dropped
H 2 31245 100 0 1
H 2 33045 101 1 0
test-unit-corner-turn: peak FIFO occupancy at 20 bins: unit 0 27, unit 1 27, unit 2 27
test-unit-corner-turn: peak FIFO occupancy at 22 bins: unit 0 48, unit 1 48, unit 2 49
test-unit-corner-turn: 72781 passed, 0 failed
```

## 3 Uneven Hop

A second case (`make test-unit-corner-turn-uneven`, tests/cases/corner_turn_uneven.json) sends only 100 values of hop 100 from unit 0 and 1000 from units 1 and 2. Unit 0 empties its FIFO first and reaches the first values of hop 101 while the other units still drain hop 100. In the first version of the corner turn unit 0 popped past the end of hop 100, its hop-end flag cleared for good, and neither hop 100 nor hop 101 was retired (`no hop ready for hop 100` and `no hop ready for hop 101`).

Since commit 44f9c8a a unit that reaches the end of its oldest hop is not read again until the hop retires, so every hop retires whatever the order and spacing of the deliveries. The case passes and is part of `make test`. On commit 86de347 the main case gives the same peaks as above (27 at 20 bins, 48 and 49 at 22 bins), and its simulation log was identical to that of the first version on the same FFT RTL when the change was made.

```
test-unit-corner-turn: peak FIFO occupancy at 20 bins: unit 0 27, unit 1 27, unit 2 27
test-unit-corner-turn: peak FIFO occupancy at 22 bins: unit 0 48, unit 1 48, unit 2 49
test-unit-corner-turn: 123501 passed, 0 failed
```

## 4 Not Checked

The run covers nine hops per chain and one first-bin setting per table epoch. The 22-bin peak was not measured on a full-length ping. The units were started out of step only in the uneven case, with one skew pattern. The 22-bin direct overflow case was not run.
