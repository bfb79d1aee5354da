// Engine shell for out-of-context pool runs

// Stands in for engine.sv when the pool control is placed and routed without
// the engines. Every port of the real engine is kept, every input ends in a
// flip-flop and every output starts at one, so the pool's register at each
// end of an engine signal keeps its partner and nothing is trimmed away.
module engine
  import corridor_pkg::*;
#(
    parameter string G1_FILE       = "",
    parameter string G2_FILE       = "",
    parameter string CARRIER_FILE  = "",
    parameter bit    MIXER_IN_LUTS = 1'b0
) (
    input  logic         clk_pool,
    input  logic         rst_pool,
    input  logic         job_valid,
    output logic         job_ready,
    input  engine_job_t  job,
    output logic         job_armed,
    input  logic         sample_valid,
    input  logic         sample_start,
    input  logic [15:0]  sample_iq,
    output logic         job_final,
    output logic         beat_valid,
    output engine_beat_t beat,
    output logic         beat_final,
    output logic         result_valid,
    output logic [39:0]  result_energy,
    output logic [3:0]   result_lane,
    output logic [43:0]  result_sum,
    output logic [12:0]  end_samples,
    output logic [31:0]  end_carrier_phase,
    output logic [47:0]  end_carrier_frequency,
    output logic [31:0]  end_code_phase,
    output logic         overrun
);

  engine_job_t shadow;
  logic [15:0] iq;
  logic [2:0]  state;

  always_ff @(posedge clk_pool) begin
    if (job_valid)
      shadow <= job;
    iq    <= sample_iq ^ {15'd0, sample_valid ^ sample_start};
    state <= rst_pool ? 3'd0 : state + 3'(job_valid) + 3'(sample_start);
  end

  always_ff @(posedge clk_pool) begin
    job_ready             <= state == 3'd0;
    job_armed             <= state == 3'd1;
    job_final             <= state == 3'd2 && iq[0];
    beat_valid            <= iq[1];
    beat                  <= shadow[108:0] ^ 109'({7{iq}});
    beat_final            <= iq[2];
    result_valid          <= iq[3];
    result_energy         <= shadow[39:0] ^ {iq, iq, iq[7:0]};
    result_lane           <= shadow[43:40] ^ iq[3:0];
    result_sum            <= shadow[87:44] ^ {iq, iq, iq[11:0]};
    end_samples           <= shadow[100:88] ^ iq[12:0];
    end_carrier_phase     <= shadow[132:101] ^ {iq, iq};
    end_carrier_frequency <= shadow[180:133] ^ {iq, iq, iq};
    end_code_phase        <= {shadow[197:181], 15'd0} ^ {iq, iq};
    overrun               <= iq[4] && state[2];
  end

endmodule
