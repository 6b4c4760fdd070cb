// one cell stuck at a value, in the instance named by +sram_fault
reg     fault_armed;
integer fault_address;
integer fault_bit;
integer fault_value;

initial begin : fault_setup
    string target;
    string name;
    string path;
    fault_armed = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1;
    if ($value$plusargs("sram_fault=%s", target)) begin
        // escaped netlist names may keep their backslash and trailing space
        name = $sformatf("%m");
        path = "";
        for (int i = 0; i < name.len(); i++)
            if (name[i] != "\\" && name[i] != " ")
                path = {path, name.substr(i, i)};
        target = {".", target, "."};
        for (int i = 0; i + target.len() <= path.len(); i++)
            if (path.substr(i, i + target.len() - 1) == target)
                fault_armed = 1'b1;
        if (fault_armed) begin
            void'($value$plusargs("sram_fault_address=%d", fault_address));
            void'($value$plusargs("sram_fault_bit=%d", fault_bit));
            void'($value$plusargs("sram_fault_value=%d", fault_value));
            $display("SRAM FAULT %s address %0d bit %0d stuck at %0d", path, fault_address, fault_bit, fault_value);
        end
    end
end

function [P_DATA_WIDTH-1:0] fault_word(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
    fault_word = word;
    if (fault_armed && address == fault_address)
        fault_word[fault_bit] = fault_value[0];
endfunction

