// =============================================================================
// queue_check.sv : queue in an array of queues inside a class
// =============================================================================

// The locked bench's model keeps one queue of commit images for each node in
// this form. Two pushes onto one node's queue must leave two entries.
module queue_check;

    typedef bit [63:0][15:0] image_t;

    class image_queues;
        image_t images[5][$];

        function void add(int node, image_t image);
            images[node].push_back(image);
        endfunction
    endclass

    image_queues queues;

    initial begin
        image_t first;
        image_t second;

        queues = new();
        first  = '0;
        second = '0;
        first[3]  = 16'h1111;
        second[3] = 16'h2222;
        queues.add(0, first);
        queues.add(0, second);

        $display("QUEUE entries %0d front %h", queues.images[0].size(), queues.images[0][0][3]);
        if (queues.images[0].size() == 2 && queues.images[0][0][3] == 16'h1111) begin
            $display("QUEUE PASS");
        end else begin
            $display("QUEUE FAIL");
        end
        $finish;
    end

endmodule
