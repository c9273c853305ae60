<!--
============================================================================
README.md
ECP5 primitive models against Yosys
============================================================================
-->

# ECP5 Primitive Models

## 1 Models and References

Every ECP5 primitive that the RTL instantiates is simulated with the project's own model in sim/ecp5. The models were written without the vendor's primitive description pages. The only reference on this machine that describes the primitives is the Yosys share folder (Yosys 0.69, `yosys-config --datdir`). Its cell library (ecp5/cells_sim.v and ecp5/cells_bb.v, with copies under lattice/) declares the ports and parameters of each primitive. Its synthesis mapping (lattice/brams_16kd.txt, brams_map_16kd.v and dsp_map_18x18.v) connects inferred memories and multipliers to the pins and parameters of DP16KD and MULT18X18D.

The cell library gives DP16KD as a `(* blackbox *)` module in cells_sim.v and MULT18X18D only in cells_bb.v, with ports and parameters and no behaviour. No other primitive of the design has a behavioural model there either. The swap of the two models (section 2) therefore cannot be made, and the models are checked against the mapping instead (section 3).

All runs below were made on the working tree of branch wt-prims on f5d576e, with the models of section 5, Icarus Verilog 13.0 and Verilator 5.046.

## 2 Yosys Models in Place of the Project's

`make prim-check` looks for behavioural DP16KD and MULT18X18D modules in the Yosys share folder (tb/unit/prims/yosys_models.py) and writes them to the build folder. It then runs `prim-swap`, which builds a tree of links to the checkout with those two files in place of sim/ecp5/DP16KD.v and sim/ecp5/MULT18X18D.v and runs three targets there unchanged, all of them before the verdict: test-unit-beam, test-unit-fft and the top-level case top_sectors. Nothing from the share folder is copied into the repository.

With Yosys 0.69 the target fails at the search, so the three runs are never reached:

```
yosys_models: DP16KD in /usr/local/share/yosys/ecp5/cells_sim.v: black box
yosys_models: MULT18X18D in /usr/local/share/yosys/ecp5/cells_bb.v: black box
yosys_models: FAIL DP16KD is only a black box, with no behaviour to simulate
yosys_models: FAIL MULT18X18D is only a black box, with no behaviour to simulate
```

It fails in the same way when the share folder is missing (`PRIM_DATDIR=/nonexistent` gives "Yosys share folder not found"). A share folder planted in the build folder with behavioural modules of both names passed the search and had both written out.

The swap itself was run twice through `make prim-swap PRIM_MODELS=<folder>`, once with copies of the project's two models as a control, and once with the two Yosys black-box modules cut from the share folder into the build folder. The following table gives the results. A black box leaves its outputs undriven, which Verilator reads as zero.

| Models swapped in          | test-unit-fft           | test-unit-beam          | top_sectors                          | Wall time |
|----------------------------|-------------------------|-------------------------|--------------------------------------|----------:|
| Project's own (control)    | 122,598 passed, 0 failed | 6,858 passed, 0 failed | 50 lines compared, 0 mismatched, worst latency 70.5 us | 6 min 13 s |
| Yosys black boxes          | 62,995 passed, 59,603 failed | 6,802 passed, 56 failed (every line) | no register reply (0 of 18 requests answered), time-out at 4 ms | 6 min 15 s |

The control gives the same counts and figures as the same three targets in the checkout itself (test-unit-fft, test-unit-beam, and top_sectors within `make test-top`), so the tree of links reproduces the normal runs, and the black boxes show that a wrong model in the swap fails every run. The comparison that the target was made for, a behavioural Yosys model against the project's, has not been made, and `make prim-check` will fail until Yosys ships such models.

## 3 Yosys-Mapped Netlists on the Project's Models

`make prim-netlist` checks the two models against what the Yosys mapping assumes of their pins and parameters. Yosys synthesizes tb/unit/prims/prim_mapped.sv, a set of behavioural RAMs, ROMs and registered multipliers, with synth_ecp5. The netlist runs on the project's DP16KD and MULT18X18D models, with Yosys's own models of the fabric cells (ecp5/common_sim.vh and ccu2c_sim.vh, read where installed), beside the behavioural source in one Icarus testbench (tb/unit/prims/tb_prim_mapped.sv). Every output field is compared in every cycle. The RAMs are first written at every address, and a read never meets a write of its address in the same cycle. The target fails unless the netlist holds exactly 8 DP16KD and 8 MULT18X18D cells, so a change of mapping to LUTs cannot pass. The cascade pins C0 to C17, SOURCEA and SOURCEB, which the model lacks, are dropped by tb/netlist/strip_cascade.py, which stops if one is not tied low.

The shapes in the following table cover every DP16KD width that Yosys maps and both signs of the multiplier array. The 25 by 18 and 30 by 30 products are split by Yosys into 2 and 4 cells whose partial products mix signed and unsigned operands.

| Field    | Shape                                        | Cells as mapped                                     | Cycles compared | Mismatches |
|----------|----------------------------------------------|-----------------------------------------------------|----------------:|-----------:|
| ram_1    | 16,384 x 1 RAM                               | DP16KD, width 1, write on A, read on B              | 28,159          | 0          |
| ram_2    | 8,192 x 2 RAM                                | DP16KD, width 2                                     | 32,253          | 0          |
| ram_4    | 4,096 x 4 RAM                                | DP16KD, width 4                                     | 34,355          | 0          |
| ram_9    | 2,048 x 9 RAM                                | DP16KD, width 9                                     | 35,364          | 0          |
| ram_18   | 1,024 x 18 RAM, two 9-bit byte enables       | DP16KD, width 18, byte enables on ADA1 and ADA0     | 35,870          | 0          |
| ram_36   | 512 x 36 RAM, four 9-bit byte enables        | DP16KD, width 36, byte enables on ADA3 to ADA0      | 36,136          | 0          |
| rom_18   | 1,024 x 18 ROM                               | DP16KD, width 18, INITVAL, read on port A           | 36,379          | 0          |
| rom_36   | 512 x 36 ROM                                 | DP16KD, width 36, INITVAL, read on port B           | 36,379          | 0          |
| mult_s18 | 18 x 18 signed                               | 1 MULT18X18D, no internal register                  | 36,379          | 0          |
| mult_u18 | 18 x 18 unsigned                             | 1 MULT18X18D                                        | 36,379          | 0          |
| mult_s25 | 25 x 18 signed                               | 2 MULT18X18D                                        | 36,379          | 0          |
| mult_s30 | 30 x 30 signed                               | 4 MULT18X18D                                        | 36,379          | 0          |

The run took 2 min 59 s, most of it in Icarus. Cycles in which the source still reads an unwritten RAM word are not compared, which is why the narrow RAMs show fewer cycles.

Three faults were planted in copies of the models (`make prim-netlist PRIM_SIM=<copy> PRIM_BUILD=<folder>`), and each made the target fail, as the following table shows.

| Fault planted                                              | Fields failing (mismatches)                              |
|------------------------------------------------------------|----------------------------------------------------------|
| DP16KD halves of a 36-bit word swapped on port B           | ram_36 (35,666), rom_36 (32,403)                         |
| DP16KD INITVAL words packed at 18 bits instead of 20       | rom_18 (30,011), rom_36 (32,403)                         |
| MULT18X18D sign of A extended whatever SIGNEDA             | mult_u18 (17,891), mult_s25 (16,582), mult_s30 (16,559)  |

No difference between the models and the Yosys mapping was found.

## 4 ODDRX1F Zero-Width Pulses

The ODDRX1F model drove its output through a multiplexer on SCLK from two registers that change on the same SCLK edges. At each edge the multiplexer switches first and the register it now selects changes one delta cycle later, so the pad showed the old register value for zero time. An event-driven observer of Q sees two extra edges whenever the new value differs from the old one. This happened at the falling edge when D1 changed, and also at the rising edge when D0 changed. Q is now a register written once on each SCLK edge, with D0 taken at the rising edge and D1 passed on at the falling edge, as before.

`make test-oddrx1f` drives random D0 and D1 from registers on SCLK for 400 periods and logs every change of Q with its time. It fails on more than two edges in one period, on any two changes in one time step, or on a wrong value a quarter period after an edge. The following table gives the results before and after the fix.

| Model                   | Simulator | Most edges in a period | Zero-width pulses (at rising SCLK) | Data samples wrong |
|-------------------------|-----------|-----------------------:|-----------------------------------:|-------------------:|
| f5d576e                 | Icarus    | 3                      | 206 (105)                          | 0 of 791           |
| f5d576e                 | Verilator | 3                      | 198 (99)                           | 0 of 791           |
| Register on both edges  | Icarus    | 2                      | 0                                  | 0 of 791           |
| Register on both edges  | Verilator | 2                      | 0                                  | 0 of 791           |

The Icarus run is in TEST_TARGETS and takes under a second. The Verilator rows were single runs of the same testbench. A copy of the new model with D0 and D1 exchanged fails the target with 358 of 791 data samples wrong.

The pulses reached the top-level testbench. The trigger output is an ODDRX1F with D0 and D1 equal, so each trigger pulse gained a zero-width low pulse at the first falling edge and a zero-width high pulse at the falling edge after its end. The following table compares top_sectors with the old model (in a tree of links like that of section 2) and with the new one (the control run of section 2). compare.py merges trigger edges that lie within 1 us of each other, so the extra edges did not fail the case, and with the new model that merge has nothing left to do.

| ODDRX1F model           | TRIGGER records for 6 pings | Timeline of the first ping (ns)  | Lines compared, mismatched |
|-------------------------|----------------------------:|----------------------------------|----------------------------|
| f5d576e                 | 18                          | 1,621,250, 1,621,255, 1,621,655  | 50, 0                      |
| Register on both edges  | 6                           | 1,621,250                        | 50, 0                      |

With the new model test-io-shell passes, the I/O shell still packs (`make pack-io-shell`), and `make test-top` passes its three cases (top_sectors, top_board_phases and top_ci_stress) in 9 min 7 s with two jobs.

## 5 Model Guards

Modes that the models do not cover now stop the simulation instead of being ignored, so that a netlist or a change of the RTL that reaches them cannot pass silently. The following table lists the guards.

| Model      | Stops on                                                 |
|------------|----------------------------------------------------------|
| DP16KD     | DATA_WIDTH_A different from DATA_WIDTH_B                 |
| DP16KD     | a write on port B (WEB with CEB at a CLKB edge)          |
| DP16KD     | RSTA or RSTB asserted                                    |
| MULT18X18D | RESETMODE other than "SYNC"                              |

With the guarded models the following pass: test-bram (743,136 reads in Icarus and Verilator, and the netlist check), every lint target, test-unit-eth, test-unit-regs, test-unit-gain-delay, test-unit-corner-turn, test-unit-fft, test-unit-beam, check-pins, test-io-shell, pack-io-shell, test-top and prim-netlist.

## 6 Not Verified

The modes and primitives in the following table are checked against no reference, because Yosys declares them without behaviour and its mapping never produces them.

| Primitive or mode                          | Used by                                   | Reason                                                              |
|--------------------------------------------|-------------------------------------------|---------------------------------------------------------------------|
| MULT18X18D input, pipeline and output registers, CE0 and RST0 | dsp_mult18 (every multiplier of the design) | Yosys maps multipliers without internal registers              |
| DP16KD output register (REGMODE OUTREG)    | bram_sdp on both ports                    | Yosys leaves the output register in the fabric                      |
| DP16KD 36-bit low half on port A's register, clocked by CLKB in the model | bram_sdp at 36 bits | No reference, and no unit uses that mode                        |
| DP16KD write modes, chip selects           | none                                      | Tied off in the design                                              |
| ODDRX1F data order and latency             | I/O shell outputs                         | Black box in Yosys, so only the edges were checked                  |
| IDDRX1F, IDDRX2F                           | RGMII receive, board links                | Black boxes in Yosys, so bit order and latency rest on the models alone |
| DELAYF                                     | board link tap scan                       | Black box in Yosys, and the 25 ps tap step is assumed               |
| ECLKSYNCB, ECLKBRIDGECS                    | board edge clocks                         | Black boxes in Yosys                                                |
| CLKDIVF                                    | board link clocks                         | Black box in Yosys. Only DIV "2.0" is modelled, and the ALIGNWD slip is the model's own reading |
| EHXPLLL                                    | clk_proc and clk_eth_tx                   | Black box in Yosys. Lock time and output phase are not modelled     |
| USRMCLK                                    | flash clock                               | Black box in Yosys                                                  |
| Every model                                | all                                       | No timing is modelled, and nothing is checked against the device    |

The whole-design synthesis and pack, check-flow, test-plant, test-link-tb, test-unit-table-bank, test-delay-schedule and test-model were not run on these models. The models are read as black boxes by synthesis, and their ports and parameters are unchanged, so the netlists are not expected to change. No result target other than prim-check and prim-netlist was run.
