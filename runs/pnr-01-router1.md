# Full-size place and route, seed 1, router1

The first full-size run placed the whole design (the netlist synthesized from the tree of commit a5fa7a7, with the receive parser and response builder that were committed later) with `--placer static` and nextpnr's default router, router1. The placer finished in about 15 minutes. Router1 then stalled: after 40 minutes it still had 137,000 of 252,628 arcs to route, and more than half of each batch of 1,000 arcs needed rip-up.

```
Info: 	        TRELLIS_COMB:   53382/  83640    63%
Info: 	          TRELLIS_FF:   38780/  83640    46%
Info: 	              DP16KD:     148/    208    71%
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     100000 |    15403      84596 |  172   828 |    191755|       1.48     353.41|
Info:     200000 |    38387     161184 |  546   454 |    137249|     220.43    1807.84|
Info:     202000 |    39399     162172 |  475   525 |    137152|     180.34    2356.77|
```

The placer's own timing estimate before routing was 39.7 MHz for core_clk (target 50) and 76.7 MHz for sdram_clk (target 125); every other clock passed its estimate.

The run was stopped. The flow now routes with router2, whose negotiated congestion handles the dense regions, and a pre-route script writes the placement so that a picture exists even when routing or timing fails.
