// Included in each reset testbench, which declares the parameters, rst_n and ring_rst_n ahead of it
// and the level and data tasks that run_phases calls.

reg core_clk = 1'b0;
reg ring_clk = 1'b0;
reg watch_core = 1'b0;
reg watch_ring = 1'b0;

reg [8*24-1:0] control_name [0:CONTROL_COUNT-1];
reg [8*4-1:0] control_domain [0:CONTROL_COUNT-1];
integer sample_count [0:CONTROL_COUNT-1];
integer unknown_count [0:CONTROL_COUNT-1];
integer change_count [0:CONTROL_COUNT-1];
reg last_sample [0:CONTROL_COUNT-1];
time first_unknown [0:CONTROL_COUNT-1];
integer level_failures = 0;

// clocks
initial forever begin
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
end

initial forever begin
    #(RING_PERIOD / 2) ring_clk = 1'b1;
    #(RING_PERIOD - RING_PERIOD / 2) ring_clk = 1'b0;
end

task name_control(input integer index, input [8*24-1:0] name, input [8*4-1:0] domain);
begin
    control_name[index] = name;
    control_domain[index] = domain;
    sample_count[index] = 0;
    unknown_count[index] = 0;
    change_count[index] = 0;
    last_sample[index] = 1'bx;
    first_unknown[index] = 0;
end
endtask

task sample_control(input integer index, input value);
begin
    sample_count[index] = sample_count[index] + 1;
    if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_count[index] == 0) begin
            first_unknown[index] = $time;
        end
        unknown_count[index] = unknown_count[index] + 1;
    end else if ((last_sample[index] === 1'b0 || last_sample[index] === 1'b1)
                 && value !== last_sample[index]) begin
        change_count[index] = change_count[index] + 1;
    end
    last_sample[index] = value;
end
endtask

task expect_level(input [8*24-1:0] phase, input [8*24-1:0] stage, input [8*24-1:0] name, input value,
                  input expected);
begin
    if (value === expected) begin
        $display("LEVEL %0s %0s %0t %0s %b %b ok", phase, stage, $time, name, expected, value);
    end else begin
        $display("LEVEL %0s %0s %0t %0s %b %b bad", phase, stage, $time, name, expected, value);
        level_failures = level_failures + 1;
    end
end
endtask

task report_data(input [8*24-1:0] phase, input [8*24-1:0] name, input [63:0] value, input integer width);
    integer bit_index;
    integer unknown_bits;
begin
    unknown_bits = 0;
    for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
            unknown_bits = unknown_bits + 1;
        end
    end
    $display("DATA %0s %0s %0d %0d", phase, name, width, unknown_bits);
end
endtask

task report_controls;
    integer index;
begin
    for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
        if (unknown_count[index] == 0) begin
            $display("CONTROL %0s %0s %0d %0d 0 -", control_name[index], control_domain[index],
                     sample_count[index], change_count[index]);
        end else begin
            $display("CONTROL %0s %0s %0d %0d %0d %0t", control_name[index], control_domain[index],
                     sample_count[index], change_count[index], unknown_count[index],
                     first_unknown[index]);
        end
    end
end
endtask

task core_cycles(input integer count);
begin
    repeat (count) @(posedge core_clk);
end
endtask

task ring_cycles(input integer count);
begin
    repeat (count) @(posedge ring_clk);
end
endtask

// Both resets start asserted at time 0 and are released in turn, then each is pulsed alone while the
// other domain runs. Every flop starts at X, so the first phase is the one that proves the reset.
// Power-up holds both together for POWER_UP_RING_CYCLES, long enough for the banks' cold reset.
task run_phases;
begin
    $display("PHASE power_up %0t", $time);
    fork
        begin
            core_cycles(SETTLE_CYCLES);
            watch_core = 1'b1;
            ring_cycles(POWER_UP_RING_CYCLES);
            @(posedge core_clk);
            core_held("power_up");
            rst_n <= 1'b1;
        end
        begin
            ring_cycles(SETTLE_CYCLES);
            watch_ring = 1'b1;
            ring_cycles(POWER_UP_RING_CYCLES - SETTLE_CYCLES);
            ring_held("power_up");
            ring_rst_n <= 1'b1;
        end
    join
    ring_cycles(RING_RUN_CYCLES);
    core_running("power_up");
    ring_running("power_up");
    report_all_data("power_up");

    $display("PHASE core_alone %0t", $time);
    @(posedge core_clk);
    rst_n <= 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_held("core_alone");
    ring_running("core_alone");
    rst_n <= 1'b1;
    core_cycles(CORE_RUN_CYCLES);
    core_running("core_alone");
    ring_running("core_alone");
    report_all_data("core_alone");

    $display("PHASE ring_alone %0t", $time);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    ring_held("ring_alone");
    core_running("ring_alone");
    ring_rst_n <= 1'b1;
    ring_cycles(RING_RUN_CYCLES);
    core_running("ring_alone");
    ring_running("ring_alone");
    report_all_data("ring_alone");

    report_controls;
    $display("DONE %0t %0d", $time, level_failures);
end
endtask
