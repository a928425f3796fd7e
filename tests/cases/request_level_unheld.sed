# The last request level held high in the core reset only, not while the flag is set
s/if (reset || core_reset_flag) begin/if (reset) begin/
