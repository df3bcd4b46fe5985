`verilator_config

// Let the testbench watch the block's own ports for reset, register and record timing
public_flat_rd -module "bvm_block" -var "rst"
public_flat_rd -module "bvm_block" -var "psel"
public_flat_rd -module "bvm_block" -var "penable"
public_flat_rd -module "bvm_block" -var "pready"
public_flat_rd -module "bvm_block" -var "pix_tag"
public_flat_rd -module "bvm_block" -var "res_valid"
public_flat_rd -module "bvm_block" -var "res_ready"
public_flat_rd -module "bvm_block" -var "res_sor"
public_flat_rd -module "bvm_block" -var "res_eor"
public_flat_rd -module "bvm_block" -var "res_space"
