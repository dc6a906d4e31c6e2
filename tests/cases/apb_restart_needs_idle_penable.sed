/^    logic \[31:0\] staging;$/a\
    logic        psel_last;
/^    \/\/ TRANSFER SEQUENCE$/i\
    always_ff @(posedge pclk) begin\
        psel_last <= s_apb_psel;\
    end\

s/state == IDLE && s_apb_psel && hop/state == IDLE \&\& s_apb_psel \&\& !psel_last \&\& hop/
/^                IDLE: begin$/,/^                    if (s_apb_psel) begin$/s/if (s_apb_psel) begin/if (s_apb_psel \&\& !psel_last) begin/
