# Message model with the loader, the scoreboard window and the posted window

The message model had no scoreboard window, so it could not show the posted
window fault of the engine. A faithful endpoint write that arrived while the
loader waited 32 cycles on a full target, with no posted entry loaded, was
judged against nothing and logged as `POSTED_UNEXPECTED`. The subsystem
testbench showed the same with two 4 KB endpoint reads answered in
interleaved 64-byte completions and a status write captured between them.

The model now loads every record through one loader in captured order. An
upstream entry takes one of two or three scoreboard places until it is
matched or retired (a read until its bytes are built or retired), and a read
also takes one of one or two read list slots until its units are requested
and its captured completions are loaded. A captured completion of a loaded
read loads past an upstream record that waits for room. Host requests issue,
completions build and timers start only on loaded records. A posted arrival
is judged once every pending posted entry is loaded, or once the head is
loaded and the loader waits, and the timers stop for a waiting arrival only
while the loader can still load. Trace 8 has two endpoint reads, a status
write between the reads and their completions, and a second status write,
with one read list slot and two scoreboard places.

## Results

`make -C murphi model` and `make -C murphi planted -j4` on a fresh
`build/murphi`, rumur and gcc as before:

```
pass replay_messages: 8125 states, 17745 rules, 0 s
pass replay_messages_two_faults: 14692 states, 30997 rules, 1 s
pass scoreboard_pipeline: 672216 states, 1854568 rules, 41 s
```

The pipeline model is unchanged. It took 14 to 41 s in these runs, with
other work on the machine. Every cover was hit,
including a faithful arrival that waits while the loader waits for room, a
faithful arrival matched while the loader waits, and a completion loaded
past a waiting record. All 16 planted faults were caught.

| Plant | Fault | Caught in | How |
|---|---|---|---|
| messages 11 | a waiting loader opens the posted window with no head loaded | trace 8, faithful | false `POSTED_UNEXPECTED` |
| messages 12 | no captured completion loads past a waiting endpoint read | trace 8, faithful | false `READ_UNSUPPORTED` |
| messages 13 | timers freeze while a posted arrival waits, whatever the loader does | trace 8, dropped read | deadlock |

## What had to be decided

Three rules came out of the failures on the way.

* With the window rule alone, trace 8 with a dropped first read gave
  `READ_UNSUPPORTED` on the second read instead of `READ_TIMEOUT` on the
  first. The hold of an emulated read restarts with every load, so a rule 7
  timer that already runs expires first. The model's hold timeout now waits
  for started timers.
* A deviation while the window is full is judged against the loaded entries.
  In trace 4 with a scoreboard of two, a dropped D1 gave an entry that names
  D2, because D2's continuation was not loaded. Keeping the window shut while
  an arrival is held fixed that run, but a swap of D1 and M1 then gave a
  `POSTED_TIMEOUT` of D1 and a `POSTED_MISMATCH` that names D2. The chapter
  therefore accepts an extra entry or a neighbour's name in that state. The
  model marks such runs and then checks only that every deviation is logged,
  and trace 4 runs with a scoreboard of three, so that its look-ahead cases
  stay reachable.
* A read list slot that is freed at its first claim hides the pass of
  captured completions, because the endpoint's read frees the slot without
  them. The model frees a slot only once its completions are loaded, as the
  read side does.

## Left out

The compare buffer, the issue queue and the completion store have no
capacity in the model, and the look-ahead limit of 16 is still left out, so
the short window is only a scoreboard of two or three entries. A read list
filled by reads that the host answers after a later read stalls replay. The
model does not reach it with one or two slots, and the chapter states it as
a limit.
