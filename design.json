{
  "top": "ucm_slice",
  "files": ["rtl/ucm_pkg.sv", "rtl/key_row_pkg.sv", "rtl/bank_allocator.sv", "rtl/bank_update.sv",
            "rtl/clock_gate.sv", "rtl/context_end.sv", "rtl/context_group.sv", "rtl/context_refill.sv",
            "rtl/context_start.sv", "rtl/key_builder.sv", "rtl/key_input_buffer.sv", "rtl/key_path.sv",
            "rtl/key_row_assembly.sv", "rtl/key_row_writer.sv", "rtl/key_store.sv", "rtl/node_bank.sv",
            "rtl/pipe_step.sv", "rtl/reset_sync.sv", "rtl/result_queue.sv", "rtl/result_unit.sv",
            "rtl/slot_table.sv", "rtl/sram_key_store.sv", "rtl/sram_node_bank.sv", "rtl/sram_table.sv",
            "rtl/ucm_slice.sv", "rtl/update_command.sv", "rtl/update_registers.sv", "rtl/update_unit.sv",
            "rtl/walk_arbiter.sv", "rtl/walk_context.sv", "rtl/walk_core.sv", "rtl/walk_pipe.sv",
            "rtl/walk_setup.sv", "rtl/walk_setup_queue.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.06667, "target_ns": 1.06667},
    {"port": "lite_clk", "period_ns": 2.13334, "target_ns": 2.13334}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "ucm_slice_tb", "files": ["tb/ucm_tb_pkg.sv", "tb/ucm_slice_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=longpath", "+test=latency", "+test=update", "+test=order", "+test=keys",
                         "+test=continuation", "+test=refill_end", "+test=reset_core", "+test=reset_lite",
                         "+test=reset_both", "+test=command_reset"]},
  "spec": "doc/specification.rst",
  "model": "model/ucm_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ucm_slice.sdc"]},
  "goal": {"figure": "bench_node_steps_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
