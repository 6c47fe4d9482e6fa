`verilator_config

// The dump holds the design's nets only
tracing_off -scope "dxu_tb" -levels 1
tracing_off -scope "dxu_tb.dump*"
tracing_off -scope "dxu_ref_pkg*"
