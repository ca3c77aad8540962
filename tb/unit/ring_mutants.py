#!/usr/bin/env python3
"""Run the ring unit test against mutated copies of the ring RTL.

The mutants run with 12 windows, so that the ID value differs from the
default of 8.

Every mutant must make the test fail. A mutation whose text is not found
in the RTL counts as an error, so a change of the RTL cannot hide a mutant.
The unchanged RTL runs first and must pass, so that a failing test cannot
count as a killed mutant.
"""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.environ.get("BUILD_DIR", "/var/cache/gallego_build/ring") + "/mutants"

MUTANTS = [
    ("latency_nine", "ssw_ring_node.sv",
     "end else if (load_delay[1]) begin", "end else if (load_delay[0]) begin"),
    ("byte_seven_dropped", "ssw_ring_node.sv",
     "tx_valid <= 8'hff;", "tx_valid <= 8'h7f;"),
    ("partial_frame_kept", "ssw_ring_node.sv",
     "    end else begin\n      byte_count <= '0;\n", "    end else begin\n"),
    ("wrong_node_address", "ssw_ring_node.sv",
     "NODE_ADDRESS = 8'h53;", "NODE_ADDRESS = 8'h35;"),
    ("read_data_on_write", "ssw_ring_node.sv",
     "      if (!rx_frame[8]) begin\n        answer[63:32] = resp_rdata;",
     "      begin\n        answer[63:32] = resp_rdata;"),
    ("stale_table_ack", "ssw_regs.sv",
     "assign tbl_handshake_open = tbl_req | tbl_ack_sync;",
     "assign tbl_handshake_open = tbl_req;"),
    ("match_ignores_data", "ssw_regs.sv",
     "(req_write == held_write) &&\n                       (req_wdata == held_wdata);",
     "(req_write == held_write);"),
    ("result_kept_on_stage", "ssw_regs.sv",
     "        stage_accepted = 1'b1;\n        result_dropped = 1'b1;",
     "        stage_accepted = 1'b1;"),
    ("stage_while_waiting", "ssw_regs.sv",
     "      end else if (access_state == ACCESS_WAIT) begin\n        status = STATUS_BUSY;\n      end else if (table_stage) begin",
     "      end else if (table_stage) begin"),
    ("applied_high_half_allowed", "ssw_regs.sv",
     "|| ((table_id == TABLE_APPLIED) && table_half)", ""),
    ("pending_without_ack", "ssw_regs.sv",
     "assign smp_pending        = smp_cfg_req | smp_cfg_ack_sync | smp_cfg_seen_sync;",
     "assign smp_pending        = smp_cfg_req | smp_cfg_seen_sync;"),
    ("core_pending_without_ack", "ssw_regs.sv",
     "assign core_pending       = core_cfg_req | core_cfg_ack_sync | core_cfg_seen_sync;",
     "assign core_pending       = core_cfg_req | core_cfg_seen_sync;"),
    ("pending_without_level", "ssw_regs.sv",
     "assign smp_pending        = smp_cfg_req | smp_cfg_ack_sync | smp_cfg_seen_sync;",
     "assign smp_pending        = smp_cfg_req | smp_cfg_ack_sync;"),
    ("core_pending_without_level", "ssw_regs.sv",
     "assign core_pending       = core_cfg_req | core_cfg_ack_sync | core_cfg_seen_sync;",
     "assign core_pending       = core_cfg_req | core_cfg_ack_sync;"),
    ("level_sync_resets_low", "ssw_regs.sv",
     ".RESET_VALUE (1'b1)\n  ) u_smp_cfg_seen_sync (",
     ".RESET_VALUE (1'b0)\n  ) u_smp_cfg_seen_sync ("),
    ("transfer_follows_registers", "ssw_regs.sv",
     "    .enable      (smp_apply),",
     "    .enable      (1'b1),"),
    ("core_transfer_follows_registers", "ssw_regs.sv",
     "    .enable      (core_apply),",
     "    .enable      (1'b1),"),
    ("core_loop_load_inverted", "ssw_regs.sv",
     "    core_cfg_learn     <= core_set_learn;\n    core_cfg_loop      <= core_set_loop;\n",
     "    core_cfg_learn     <= core_set_learn;\n  end\n\n  always_ff @(posedge clk) begin\n"
     "    if (!core_apply) begin\n      core_cfg_loop <= core_set_loop;\n    end\n  end\n\n"
     "  always_ff @(posedge core_transfer_clk) begin\n"),
    ("holdoff_written_with_threshold", "ssw_regs.sv",
     "    .enable      (register_write && (req_address == ADDR_SYNC_HOLDOFF)),",
     "    .enable      (register_write && (req_address == ADDR_SYNC_THRESHOLD)),"),
    ("staged_low_on_every_request", "ssw_regs.sv",
     "    .enable      (req_valid && stage_accepted),",
     "    .enable      (req_valid),"),
    ("level_from_acknowledge", "ssw_smp_config.sv",
     "assign apply_seen = req_sync;", "assign apply_seen = apply_ack;"),
    ("core_level_low", "ssw_core_config.sv",
     "assign apply_seen = req_sync;", "assign apply_seen = 1'b0;"),
    ("control_ignores_core_apply", "ssw_regs.sv",
     "        smp_member     = 1'b1;\n        core_member    = 1'b1;",
     "        smp_member     = 1'b1;"),
    ("busy_read_data", "ssw_regs.sv",
     "      resp_status <= status;\n      resp_rdata  <= rdata;",
     "      resp_status <= status;\n      resp_rdata  <= register_value;"),
    ("id_without_windows", "ssw_regs.sv",
     "32'h5353_0100 + 32'(NUM_WINDOWS)", "32'h5353_0108"),
    ("threshold_reset", "ssw_regs.sv",
     "smp_set_sync_threshold <= 10'h1ff;", "smp_set_sync_threshold <= 10'h0ff;"),
    ("snapshot_count_shared", "ssw_regs.sv",
     "core_snap_count <= core_snap_count + 16'd1;", "core_snap_count <= smp_snap_count + 16'd1;"),
    ("snapshot_every_cycle", "ssw_snapshot.sv",
     "assign capture = req_sync && !snap_ack;", "assign capture = req_sync;"),
    ("take_while_busy", "ssw_smp_config.sv",
     "assign take = req_sync && !apply_ack && cfg_take_allowed;",
     "assign take = req_sync && !apply_ack;"),
    ("take_twice", "ssw_core_config.sv",
     "assign take = req_sync && !apply_ack && cfg_take_allowed;",
     "assign take = req_sync && cfg_take_allowed;"),
    ("core_set_loaded_while_held_off", "ssw_core_config.sv",
     "    .enable      (take),",
     "    .enable      (req_sync),"),
    ("window_length_reset", "ssw_smp_config.sv",
     "cfg_window_length  <= 12'd64;", "cfg_window_length  <= 12'd63;"),
]


def main():
    selected = sys.argv[1:]
    unknown = [name for name in selected if name not in {entry[0] for entry in MUTANTS}]
    if unknown:
        print(f"ring mutants: ERROR, unknown names {unknown}")
        return 1
    mutants = [entry for entry in MUTANTS if not selected or entry[0] in selected]

    # Run the unchanged RTL first
    base_dir = os.path.join(BUILD, "unchanged")
    shutil.rmtree(base_dir, ignore_errors=True)
    os.makedirs(base_dir)
    env = dict(os.environ, RTL_DIR=os.path.join(ROOT, "rtl"), BUILD_DIR=base_dir, WINDOWS="12")
    result = subprocess.run([os.path.join(ROOT, "tb", "unit", "run_ring_tb.sh")],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        print("ring mutants: ERROR, the test fails on the unchanged RTL")
        print(result.stdout + result.stderr)
        return 1
    print("ring mutants: the test passes on the unchanged RTL")

    survivors = []
    broken = []
    for name, file_name, before, after in mutants:
        mutant_dir = os.path.join(BUILD, name)
        rtl_dir = os.path.join(mutant_dir, "rtl")
        shutil.rmtree(mutant_dir, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
        path = os.path.join(rtl_dir, file_name)
        with open(path) as handle:
            text = handle.read()
        if text.count(before) != 1:
            print(f"mutant {name}: ERROR, text not found once in {file_name}")
            broken.append(name)
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(before, after))
        env = dict(os.environ, RTL_DIR=rtl_dir, BUILD_DIR=mutant_dir, WINDOWS="12")
        result = subprocess.run([os.path.join(ROOT, "tb", "unit", "run_ring_tb.sh")],
                                env=env, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if "FAIL: ring_tb build" in output:
            print(f"mutant {name}: ERROR, does not build")
            broken.append(name)
        elif result.returncode != 0:
            first = next((line for line in output.splitlines() if line.startswith("ERROR")), "no ERROR line")
            print(f"mutant {name}: killed ({first})")
        else:
            print(f"mutant {name}: SURVIVED")
            survivors.append(name)
    print(f"ring mutants: {len(mutants)} run, {len(survivors)} survived, {len(broken)} broken")
    return 1 if survivors or broken else 0


if __name__ == "__main__":
    sys.exit(main())
