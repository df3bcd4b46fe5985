// Free bit for the synchronizer jitter model

module bvm_jitter (
    output wire late
);

    assign late = $anyseq;

endmodule
