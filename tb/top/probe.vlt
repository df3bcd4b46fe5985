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
public_flat_rd -module "bvm_block" -var "res_data"
public_flat_rd -module "bvm_block" -var "res_space"

// Let the trace case record the debug port and the setup cycles of trace register writes
public_flat_rd -module "bvm_block" -var "dbg_probe"
public_flat_rd -module "bvm_block" -var "dbg_phase"
public_flat_rd -module "bvm_block" -var "dbg_mark"
public_flat_rd -module "bvm_trace" -var "psel"
public_flat_rd -module "bvm_trace" -var "penable"
public_flat_rd -module "bvm_trace" -var "pwrite"
public_flat_rd -module "bvm_trace" -var "paddr"
public_flat_rd -module "bvm_trace" -var "pwdata"

// Let it watch the slot manager's held slots, so that a slot held by the writer and the reader at once, or the
// slot out of the ring held by either, fails the case
public_flat_rd -module "bvm_slot_manager" -var "writer_busy"
public_flat_rd -module "bvm_slot_manager" -var "writer_slot"
public_flat_rd -module "bvm_slot_manager" -var "reader_busy"
public_flat_rd -module "bvm_slot_manager" -var "reader_slot"
public_flat_rd -module "bvm_slot_manager" -var "newest"
public_flat_rd -module "bvm_slot_manager" -var "newest_valid"
public_flat_rd -module "bvm_slot_manager" -var "in_continuous"
public_flat_rd -module "bvm_slot_manager" -var "wr_decision"
public_flat_rd -module "bvm_slot_manager" -var "wr_accept"
public_flat_rd -module "bvm_slot_manager" -var "wr_slot"
public_flat_rd -module "bvm_slot_manager" -var "out_index"

// Let the link-loss checks see the USB bridge's resets and its register requests, and the FT600 clock monitor's
// verdict
public_flat_rd -module "bvm_usb_bridge" -var "rst_usb"
public_flat_rd -module "bvm_usb_bridge" -var "rst_board"
public_flat_rd -module "bvm_usb_bridge" -var "reg_req"
public_flat_rd -module "bvm_usb_clock_monitor" -var "usb_clock_running"
public_flat_rd -module "bvm_usb_clock_monitor" -var "divider"

// Let the SDRAM model start its initialization check at the SDRAM-domain reset itself
public_flat_rd -module "bvm_fpga" -var "rst_sdram"

// Let the testbench name the client of every SDRAM READ, so that a planted block-read fault spares the read-back
public_flat_rd -module "bvm_sdram_ctrl" -var "cmd"
public_flat_rd -module "bvm_sdram_ctrl" -var "cur_kind"

// Let the read-back cases aim a link reset at each phase of the request handshake
public_flat_rd -module "bvm_request_crossing" -var "toggle"
public_flat_rd -module "bvm_request_crossing" -var "mirror"

// Let the memory test cases see the engine's commands and the frame store's read-back
public_flat_rd -module "bvm_sdram_ctrl" -var "cur_engine"
public_flat_rd -module "bvm_slot_manager" -var "readback_busy"

// Let every core reset be checked against the write enables of the registers that outlive it
public_flat_rd -module "bvm_record_fifo" -var "start"
public_flat_rd -module "bvm_record_fifo" -var "write_data"
public_flat_rd -module "bvm_fpga_regs" -var "crc_write"
public_flat_rd -module "bvm_fpga_regs" -var "hold_scored"
