/VALID PIPELINE/,/end else/ s/if (!rst_n)/if (rst_n)/
