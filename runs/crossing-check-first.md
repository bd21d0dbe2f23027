# Crossing check, first runs

`flow/crossings.py` was tried on `rtl/common/async_fifo.sv` with `sync_level.sv`,
synthesized with synth_ecp5 and placed and routed out of context with nextpnr-ecp5 0.11
(`--lpf` with `FREQUENCY PORT "wr_clk" 120 MHZ` and `"rd_clk" 90 MHZ`, and
`--lpf-allow-unconstrained` for this experiment only, because the FIFO's ports have no
pins). nextpnr reported one cross-domain path per direction:

```
Info: Critical path report for cross-domain path 'posedge rd_clk' -> 'posedge wr_clk':
Info: Critical path report for cross-domain path 'posedge wr_clk' -> 'posedge rd_clk':
```

| Table | Result |
| --- | --- |
| both directions bounded by 2.0 ns | exit 0, rd -> wr 1.12 ns, wr -> rd 0.96 ns, both met |
| wr -> rd bounded by 0.5 ns | exit 1, "crossing wr -> rd: 0.96 ns above its bound of 0.50 ns" |
| rd -> wr not listed | exit 1, "crossing rd -> wr is not listed (1.12 ns, ...)" |

Both paths are the gray-coded pointers into the first synchronizer stage
(`wr_gray` to `wr_ptr_sync.stage`, `rd_gray` to `rd_ptr_sync.stage`). The FIFO memory's
write-to-read path is not reported as a crossing, which is right for this FIFO, because its
data is read only after the pointer has crossed.

Not run: the check on the routed image with `constraints/crossings.csv`. The clock name
patterns in that table follow the RTL net names and have not been matched against a routed
image's report yet; the check fails if any clock matches no pattern.
