<!--
============================================================================
README.md
Four-state run from power-up to the first line
============================================================================
-->

# Four-State Run

## 1 Run

The run simulates the whole image (fls_top) in Icarus Verilog from power-up, through the device reset, to the first line datagram on RGMII. Every register starts at X, so a register without a reset that drives control logic shows up as an unknown value. The testbench (tb/fourstate/tb_fourstate.sv) samples the watched signals at every rising edge of clk_proc. From the first edge at which every processing reset copy and both Ethernet resets are low, none of them may be X or Z. It also records the first edge at which each becomes known.

The top-level testbench does not run in Icarus, because its board model keeps frames in arrays of queues and its PHY model uses casts that Icarus rejects. The four-state testbench therefore drives the links with its own board stand-in (tb/fourstate/fs_board.sv), a forwarded 200 MHz clock with comma fill on every lane, so no board locks and every line carries the blank flags. A clause 22 register file answers MDIO, with a pull-up on the line. The RGMII receive side is idle until the PHY setup has enabled traffic. The host then opens a session and writes the control register with line output enabled (0x4), because lines leave only after that write.

| Item       | Value                                                                  |
|------------|------------------------------------------------------------------------|
| Command    | `make four-state`, planted fault `make four-state-plant`               |
| Simulator  | Icarus Verilog 13.0 (`iverilog -g2012`, `vvp`)                         |
| Parameters | PHY_RESET_CYCLES 2000, PHY_SETTLE_CYCLES 2000, PHY_CHECK_CYCLES 50,000, LINK_OBSERVE_CYCLES 320, LINK_PASS_FRAMES 6 |
| Device reset | reset_n low for the first 2 us                                       |
| Wall time  | about 10 min for 162 us of simulated time                              |

## 2 Results

The run was made on the release RTL of commit 9ea73e5 and passes, with the line of hop 3 out at 162.48 us; the figures below are those of the earlier run on 2f1df7e, which also passed, as did the run on 5c1a64d. reset_n rises at clk_proc edge 131, the internal resets are released at edge 137, and the line of hop 3 leaves at 162.46 us (162.44 us on 5c1a64d, before the line stream slice). The log ends with:

```
tb_fourstate: line of hop 3 out at 162458 ns
tb_fourstate: reset_n high at cycle 131, internal resets released at cycle 137
PASS tb_fourstate: 41 signals known after reset, first line out
```

The following table lists the watched signals by the clk_proc edge, counted from power-up, at which each first became known. None was unknown at any edge after the release.

| First known at edge | Signals |
|--------------------:|---------|
| 1 | trigger_out, fe_ref_p, fe_sync_p, rgmii_txc, rgmii_txd, rgmii_tx_ctl, pll_locked, eth_rx_dv |
| 2 | check_valid, commit_req, desc_valid, eth_tx_en, line_ready, req_ready, req_valid |
| 3 | mdc, mdio, phy_reset_n, flash_cs_n, flash_mosi, link_locked, link_lost, link_complete_valid, sample_start, align_valid, cfg_req, commit_busy, tables_valid, clearing, line_enable, rep_valid, rep_ready, eth_enable, mdio_busy |
| 4 | gain_valid, dsum_valid, bin_valid, ct_wr_en, ct_hop_ready, owner_swap_busy, line_valid |

Every top-level output port is watched, together with the internal valid, ready, enable, lock and busy signals of the processing chain, the table owners, the register path, the packet path and the PHY setup. Each signal is checked as a whole vector, so one unknown bit fails it.

### 2.1 Release 2.0

The run was repeated on the release 2.0 tree (RTL of 7e1daf0, 22 bins, tree
of 80dc6e9) with `make four-state four-state-plant`. It passes: reset_n rises
at clk_proc edge 131, the internal resets are released at edge 137, all 41
watched signals are known from then on, and the line of hop 3 leaves at
165.14 us. The line is longer by two bins, and the FFT, corner turn and lanes
take more cycles than in release 1.0. The planted fault of section 3 was
caught on the same tree.

```
tb_fourstate: line of hop 3 out at 165138 ns
PASS tb_fourstate: 41 signals known after reset, first line out
four-state-plant: planted fault caught on fe_sync_p
```

## 3 Planted Fault

`make four-state-plant` removes the reset of the timebase sync register (tb_sync) in a copy of the RTL and runs the same testbench until 200 edges after the release. The check fails as it must, on the fe_sync_p port:

```
tb_fourstate: fe_sync_p unknown (000000000000xxxx) at cycle 137 after reset
FAIL tb_fourstate: 2 failures
```

The second failure is the missing line, because the planted run stops early. The first version of the testbench also failed the run without a fault on mdio, which floated at Z between transfers. A pull-up was added, as on the board.

## 4 Not Checked

No board locks in this run, so the sample path after the alignment buffers carries only the blanked values, and data registers are not checked, only the listed control signals. The run covers one power-up and no reset of a single domain. The vendor primitives are the project's own models in sim/ecp5, which start known or follow their inputs, so they do not show what the device does before its own global reset.

## 5 Run V

Run V (`make -k -j10 results` on a fresh clone of 3ac3a4b, RTL of 7e1daf0)
repeated the run: 41 control signals known after reset, none unknown, the
first line out at 165.14 us, and the planted copy without the reset of the
timebase sync register caught on fe_sync_p.

```
PASS tb_fourstate: 41 signals known after reset, first line out
four-state-plant: planted fault caught on fe_sync_p
```

## 6 Run W

Run W (`make -k -j10 results` on a fresh clone of c62ed36) gives the result of
run V:

```
tb_fourstate: line of hop 3 out at 165138 ns
PASS tb_fourstate: 41 signals known after reset, first line out
four-state-plant: planted fault caught on fe_sync_p
```
