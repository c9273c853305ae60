<!--
============================================================================
README.md
Register engine, table controller and ping sequencer out of context
============================================================================
-->

# Register Engine, Table Controller and Ping Sequencer Out of Context

## 1 Run

`make ooc-regs` synthesizes each of the three units alone with flow/synth.sh
and places and routes it with nextpnr-ecp5 `--out-of-context` at 133 MHz
(static placer, seed 1), through flow/ooc.sh, which fails below the target.
The runs were made on the tree of commit f36593e, which registers the status
words at the register engine and the period compare of the ping sequencer.
The following table gives the results.

| Unit       | Fmax (MHz) | LUT4  | Flip-flops | Critical path                                    |
|------------|-----------:|------:|-----------:|--------------------------------------------------|
| reg_engine |     147.08 | 1,548 |        986 | Bus answer into the operation status, 6.80 ns    |
| ping_seq   |     185.25 |   227 |        286 | Range cell subtraction into hop_range, 5.40 ns   |
| table_ctrl |     346.14 |    43 |         30 | commit_busy, 2.89 ns                             |

No hold violation was reported. Seeds 2 to 4 were not run.

## 2 Logic Depth on clk_proc

On the routed device the register engine's read multiplexer limited clk_proc
on seeds 1 and 4 of run N (11.31 and 11.50 ns), and the depth report of the
release netlist (flow/depth.py) put register-engine endpoints at up to 9 LUT
levels. The read multiplexer selected about thirty 32-bit sources in the
cycle that also decoded the address and checked the write value, and the
request checks, the time-out and the reply length were compares on the way
into the state register.

The engine now decodes each operation in two registered stages after its
last byte is fetched (one cycle more per operation). The read multiplexer
registers one result per group of eight addresses and selects the group in
the next cycle. The request header compares are registered in S_CHECK, the
compares on op_slot, send_index and the bus time-out one cycle ahead, and
the header-only reply leaves from a shift register. The bus fields follow
the operation fields continuously, so cfg_addr and cfg_we are stable at
least 16 cycles before cfg_req (design specification, section 10.6). The
unit testbench checks these hold times at every access, and a copy that loads
cfg_addr only in S_EXECUTE and one whose write data moves during S_BUS both
fail it. The ping sequencer saturates the range cell one cycle after the hop
boundary.

The depth was counted by flow/depth.py (`--clock clk`) on the netlists of
`make ooc-regs` and of flow/synth.sh for mdio_phy_init and spi_flash, which
are unchanged, before on commit 138cd41 and after on its tree with this
change. The following table gives the endpoints at 5 and at 6 levels or more
and the worst path.

| Unit          | Before, >= 6 | Before, >= 5 | Before, worst | After, >= 6 | After, >= 5 | After, worst |
|---------------|-------------:|-------------:|--------------:|------------:|------------:|-------------:|
| reg_engine    |           66 |          378 |         10.00 |           0 |           1 |         5.00 |
| ping_seq      |            0 |           32 |          5.50 |           0 |           1 |         5.00 |
| table_ctrl    |            0 |            0 |          4.00 |           0 |           0 |         4.00 |
| mdio_phy_init |            8 |           26 |          6.65 |           8 |          26 |         6.65 |
| spi_flash     |            0 |            0 |          4.00 |           0 |           0 |         4.00 |

The whole device was synthesized with `make synth` on the same tree and
counted with `--clock clk_proc`. The following table compares the endpoints in
each file with the list of the release netlist, at 6 and at 5 levels or more.

| File             | Before, >= 6 | Before, >= 5 | Before, worst | After, >= 6 | After, >= 5 | After, worst |
|------------------|-------------:|-------------:|--------------:|------------:|------------:|-------------:|
| reg_engine.sv    |           71 |          370 |          9.00 |           0 |           5 |         5.00 |
| ping_seq.sv      |            0 |           23 |          5.80 |           0 |           7 |         5.00 |
| table_ctrl.sv    |            0 |            1 |          5.00 |           0 |           1 |         5.00 |
| mdio_master.sv   |            0 |           79 |          5.00 |           0 |          78 |         5.00 |
| mdio_phy_init.sv |            0 |           23 |          5.65 |           0 |          23 |         5.65 |
| spi_flash.sv     |            0 |            0 |          3.00 |           0 |           0 |         3.00 |

The table bus OR of the owner answers in fls_top is 2 levels deep before and
after, so it keeps its single register. The deepest paths that start at the
bus registers end in the owners' address decode (gain 8.00, table_bank 7.30,
delay-and-sum 7.00 levels after), which now can be registered ahead of
cfg_req. One path of 6.00 levels ends in the packet parser and starts at a
flip-flop that Yosys merged from the register engine and the packet engine,
and all its levels lie in the packet engine, as in the release netlist.

The 6.65 levels of mdio_phy_init are its 24-bit timer, whose end compares
run through a carry chain (5.65 levels in the release netlist). An equality
compare in their place gave 5.00 levels out of context but 7.00 in the
whole-device netlist, where the compare was mapped into a chain of LUTs, so
it was not kept. The out-of-context place and route after the change (seed
1, 133 MHz) is compared with section 1 in the following table.

| Unit       | Fmax before (MHz) | Fmax after (MHz) | LUT4 after | Flip-flops after | Critical path after                    |
|------------|------------------:|-----------------:|-----------:|-----------------:|----------------------------------------|
| reg_engine |            147.08 |           158.28 |      1,167 |            1,270 | Reply RAM read into ram_rdata, 6.32 ns |
| ping_seq   |            185.25 |           176.43 |        245 |              313 | Period compare, 5.67 ns                |
| table_ctrl |            346.14 |           346.14 |         43 |               30 | commit_busy, 2.89 ns (unchanged)       |


On the tree of this change `make test-unit-regs` passed (1,608 checks),
`make test-top` passed its three cases with 53 collision checkers clean, and
the planted-fault table row P08 of the register engine was still caught on its
moved line. The register faults of tb/unit/regs/regs_faults.py, with five
patterns moved to the new code and one new fault that loads cfg_addr only in
S_EXECUTE, were run with two jobs: the clean copy passed and 28 of 28 faults
were caught. No place and route of the whole device was
made, so the effect on the routed clk_proc is not known.

## 3 Reply RAM Without the Collision Bypass

On commit f5d576e flow/bram_paths.py lists the reply RAM of the register
engine: its read passed the read-during-write bypass LUT that Yosys builds for
an inferred RAM, between the block RAM output and ram_rdata. Every read whose
data is used falls in a cycle without a write (fetch and stored-reply states
write nothing, and the receive, store and header states do not use the read),
so the RAM now carries `no_rw_check`. The register engine was run alone with
flow/ooc.sh (static placer, seed 1, 133 MHz) on f5d576e and on the same tree
with the change, as given in the following table (LUT4 as reported by
flow/ooc.sh).

| Tree                | Fmax (MHz) | LUT4  | Flip-flops | Critical path                          |
|---------------------|-----------:|------:|-----------:|----------------------------------------|
| f5d576e             |     158.28 | 1,167 |      1,270 | Reply RAM read into ram_rdata, 6.32 ns |
| f5d576e, no bypass  |     165.37 | 1,152 |      1,241 | Reply RAM read into ram_rdata, 6.05 ns |

`make test-unit-regs` passed (1,608 checks) on the changed tree. No hold
violation was reported. The register faults and seeds 2 to 4 were not run.

## 4 Release 2.0

`make ooc-regs` (static placer, seed 1, 133 MHz) was run on the tree of commit
80dc6e9, whose RTL is that of the 22-bin release commit 7e1daf0. Every unit
meets the target, as the following table shows (LUT4 as reported by
flow/ooc.sh).

| Unit       | Fmax (MHz) | LUT4  | Flip-flops | Critical path                                     |
|------------|-----------:|------:|-----------:|---------------------------------------------------|
| reg_engine |     167.06 | 1,144 |      1,243 | Reply RAM read into ram_rdata, 5.99 ns            |
| ping_seq   |     196.50 |   246 |        313 | Two carry chains into a control register, 5.09 ns |
| table_ctrl |     346.14 |    43 |         30 | commit_busy, 2.89 ns                              |

```
    5.99 ns  posedge clk -> posedge clk
             ram.0.0
             ram_rdata_TRELLIS_FF_Q_5
Result: PASS
```

Against section 3 (165.37 MHz) the register engine also takes the Ethernet
reset requests of register 0x0021, and flow/synth.sh now maps LUTs without
`&mfs`. Every ABC run completed and was verified equivalent. No hold
violation was reported. Seeds 2 to 4 were not run.
