`verilator_config

// Signals the testbench reads to place resets and measure the writer's wait
public_flat_rd -module "bvm_speed_bridge" -var "write_valid"
public_flat_rd -module "bvm_speed_bridge" -var "write_ready"
public_flat_rd -module "bvm_frame_writer" -var "state"
public_flat_rd -module "bvm_frame_reader" -var "state"
public_flat_rd -module "bvm_frame_reader" -var "lines_left"
public_flat_rd -module "bvm_frame_writer" -var "wr_start"
public_flat_rd -module "bvm_frame_writer" -var "head_data"
