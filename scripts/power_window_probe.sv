module power_window_probe;

    initial begin
        string file;
        if ($value$plusargs("window_dump=%s", file)) begin
            $dumpfile(file);
            $dumpvars(1, lsg_tb);
        end
    end

endmodule
