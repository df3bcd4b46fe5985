`verilator_config

// Signals the testbench reads to place resets, follow the slots and measure the writer's wait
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
