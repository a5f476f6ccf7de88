# Formal proof of the turn arbiter

`pdi_turn_arbiter` grants the preferred requests first, and a grant that passes over another request makes the next grant an open turn among all requests. Each turn has its own round-robin pointer (`u_preferred` and `u_open`, both `pdi_rr_arbiter`). We prove with SymbiYosys that, for N = 4, a request that stays asserted is granted within a bounded number of advances, whatever the other requests and the preferred set do.

## Property

The harness `turn_arbiter_props` counts, for every request i, the advances that happen while `request[i]` is high and `grant[i]` is low. The count is cleared when `request[i]` is low or when `grant[i]` is used by an advance. The only assumptions are a reset in the first cycle and that `advance` is asserted only while `grant` is nonzero. The preferred set and the reset are free on every later cycle.

| Assertion | Meaning |
| --- | --- |
| `wait_count[i] < BOUND` | bounded wait, with BOUND = 17 |
| `grant & (grant - 1) == 0` | at most one grant |
| `grant & ~request == 0` | grants only go to requests |

BOUND = 17 is the smallest value that holds. A request can be passed over by at most N * N = 16 advances in a row. Note that the advance may come later than the grant or not at all (as in `pdi_ret_xbar`), so the count is in advances and not in cycles.

## Why 16

A round-robin pointer that is walking towards i can pass it over at most N - 1 times, and only while i is a candidate. The open pointer moves at least one place towards i on every open turn that skips it, so i is granted by the fourth open turn at the latest. Before each open turn the preferred side can spend the steps its pointer still needs to reach i, plus the grant that opens the turn. A grant to any other request leaves that pointer at most N - 2 places short of i, so only the first stretch can cost N - 1. For i = 0 starting just after its own preferred grant (both pointers at 1), the worst case is as follows. The requests that open each turn are 0 and 1, with only 1 preferred.

| Stretch | Preferred grants | Open grant | Advances |
| --- | --- | --- | --- |
| 1 | 1, 2, 3, then 1 to open the turn | 1 | 5 |
| 2 | 2, 3, then 1 | 2 | 4 |
| 3 | 2, 3, then 1 | 3 | 4 |
| 4 | 2, 3, then 1 | 0 (granted) | 3 |

This gives 16 advances without a grant to i.

## Induction helpers

The bound alone is not inductive, because an unreachable state can hold a large count with the pointers far from i. The harness therefore also asserts that both pointer masks are thermometer codes and that the count plus the longest remaining wait never exceeds N * N. With p the number of places the preferred pointer must move to reach i, and o the same for the open pointer, the longest remaining wait is given below.

| Turn | Longest remaining wait |
| --- | --- |
| preferred | N * o + p + 1 |
| open, o = 0 | 0 |
| open, o > 0 | N * o + p + 2 - N |

These values were found by solving the arbiter as a game against the requests and the preferred set, and the proof checks them. With the helpers the proof closes by k-induction at depth 4 in about a second.

## Running

```
bash formal/run.sh              # proof
bash formal/run.sh --selftest   # runs that must fail
```

The build folder is `FORMAL_BUILD` (default `build/formal`) and every run is limited to `FORMAL_TIMEOUT` seconds (default 50). The script prints one PASS or FAIL line and exits non-zero on a failed proof, an undecided induction, an error or a time-out. `formal.mk` has the targets `formal` and `formal-selftest`.

## Self-test

The self-test passes only if both of these runs end in a base-case counterexample.

- `turn_arbiter_shared` is the earlier scheme, in which a single pointer serves both turns. With requests 0, 1 and 2 held and the preferred set {1, 2}, the grants loop 1, 2, 1, 2 and request 0 is never granted, because the preferred grant to 1 always moves the shared pointer past 0 before the open turn.
- The real arbiter with BOUND = 16 fails after 16 advances, which shows that 17 is the smallest bound.
