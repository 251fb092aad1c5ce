`timescale 1ns/1ps

module rrd_index_fault_tb;

  rrd_tb bench ();

  // INDEX BACKDOOR
  // Reads or writes one word of an index SRAM in the kit's model, for the index fault run.
  always @(bench.backdoor_requests) begin
    case (bench.backdoor_way)
      0: if (bench.backdoor_write)
           bench.dut.u_index.g_way[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set] = bench.backdoor_data;
         else
           bench.backdoor_data = bench.dut.u_index.g_way[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set];
      1: if (bench.backdoor_write)
           bench.dut.u_index.g_way[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set] = bench.backdoor_data;
         else
           bench.backdoor_data = bench.dut.u_index.g_way[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set];
      2: if (bench.backdoor_write)
           bench.dut.u_index.g_way[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set] = bench.backdoor_data;
         else
           bench.backdoor_data = bench.dut.u_index.g_way[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set];
      3: if (bench.backdoor_write)
           bench.dut.u_index.g_way[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set] = bench.backdoor_data;
         else
           bench.backdoor_data = bench.dut.u_index.g_way[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bench.backdoor_set];
      default: ;
    endcase
    bench.backdoor_served = bench.backdoor_requests;
  end

endmodule
