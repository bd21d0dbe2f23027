# Model check of the host protocol rules

Command: `make model` (models/murphi/run.sh), Rumur 2025.02.02, verifiers built with gcc -O2 -mcx16.

```
murphi: host_messages-v0 pass as expected (19744 states)
murphi: host_messages-v1 error as expected (71 states) invariant "no request runs twice" failed
murphi: host_messages-v2 error as expected (105 states) invariant "no request runs twice" failed
murphi: host_messages-v3 error as expected (1462 states) Assertion failed: ... response from another session accepted
murphi: host_pipeline-v0 pass as expected (38 states)
murphi: host_pipeline-v1 error as expected (38 states) invariant "no request runs twice" failed
6 passed, 0 failed
```

The verifiers run on several threads, so the state count at which a variant fails
changes from run to run. Every variant finishes in under a second.

## History

| Step | Result | Fix |
|---|---|---|
| Open (number 0) always resets the kept state | fails at 135 states: a retried open arrives after request 1 ran, resets the kept number, and a retry of request 1 runs again | the open carries a session tag and resets only for a new tag |
| Tagged open, a second session may reuse the tag | fails (variant 3): the reused tag's open resets nothing, and the new request 1 gets the old kept response | an open with the current tag is refused once requests have run |
| Refused open retried at once with the other tag | liveness fails: a late open with the first tag arrives after the retry and takes the session back, and the host's requests are refused for ever | the host retags only after the refused open's packets have left the network |
| Rules of `doc/spec/host_protocol.rst` | passes (variant 0) | |

Variants 1 to 3 keep the plan's rules, the untagged open and the always-answered
open, so every run also shows the checker failing on protocols known to be wrong.
