`verilator_config

// Signals the testbench reads to place resets, follow the slots and the hold rules, measure
// the writer's wait and pair each SDRAM read with its client
public_flat_rd -module "bvm_speed_bridge" -var "write_valid"
public_flat_rd -module "bvm_speed_bridge" -var "write_ready"
public_flat_rd -module "bvm_frame_writer" -var "state"
public_flat_rd -module "bvm_frame_reader" -var "state"
public_flat_rd -module "bvm_frame_reader" -var "lines_left"
public_flat_rd -module "bvm_frame_writer" -var "wr_start"
public_flat_rd -module "bvm_frame_writer" -var "head_data"
public_flat_rd -module "bvm_frame_writer" -var "wr_decision"
public_flat_rd -module "bvm_frame_writer" -var "wr_accept"
public_flat_rd -module "bvm_frame_writer" -var "wr_slot"
public_flat_rd -module "bvm_frame_writer" -var "wr_done"
public_flat_rd -module "bvm_frame_writer" -var "wr_abort"
public_flat_rd -module "bvm_slot_manager" -var "attempt_stepped"
public_flat_rd -module "bvm_slot_manager" -var "rb_decision"
public_flat_rd -module "bvm_slot_manager" -var "rb_grant"
public_flat_rd -module "bvm_slot_manager" -var "rb_done"
public_flat_rd -module "bvm_slot_manager" -var "rb_abort"
public_flat_rd -module "bvm_readback_reader" -var "protocol_error"
public_flat_rd -module "bvm_sdram_ctrl" -var "cmd"
public_flat_rd -module "bvm_sdram_ctrl" -var "cur_kind"
public_flat_rd -module "bvm_slot_manager" -var "rd_grant"
public_flat_rd -module "bvm_slot_manager" -var "rd_slot"
public_flat_rd -module "bvm_slot_manager" -var "rd_done"
public_flat_rd -module "bvm_slot_manager" -var "rd_abort"
