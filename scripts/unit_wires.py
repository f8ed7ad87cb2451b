import sys, re, collections, statistics
path = sys.argv[1]
insts = {}
nets = []
for line in open(path):
    f = line.rstrip("\n").split("\t")
    if f[0] == "I":
        insts[f[1]] = dict(name=f[2].replace("\\", ""), master=f[3], x=float(f[4]), y=float(f[5]), area=float(f[6]), macro=f[7] == "1")
    else:
        pins = []
        for item in f[3].split(" ") if f[3] else []:
            iid, pin, io, x, y = item.split(":")
            pins.append([iid, pin, io, x, y])
        nets.append((f[1], f[2], pins))
UNIT = re.compile(r"^(?:u_ingress|g_bank\[(\d+)\]\.u_(queue|engine|fifo)|u_stats|u_ahb\w*|u_clock_gen)[._]")
def unit_of_name(name):
    m = UNIT.match(name)
    if not m:
        return None
    t = m.group(0)
    if m.group(2):
        return f"{m.group(2)}{m.group(1)}"
    for k in ("ingress", "stats", "ahb", "clock"):
        if k in t:
            return k
unit = {i: unit_of_name(d["name"]) for i, d in insts.items()}
for i, d in insts.items():
    if d["macro"]:
        unit[i] = "macro_" + (unit[i] or "?")
def pos(p):
    iid, pin, io, x, y = p
    if x:
        return float(x), float(y)
    d = insts[iid]
    return d["x"], d["y"]
def hpwl(pins):
    if len(pins) < 2:
        return 0.0
    xs = [pos(p)[0] for p in pins]; ys = [pos(p)[1] for p in pins]
    return max(xs) - min(xs) + max(ys) - min(ys)
# propagate units to unnamed cells by neighbours
adj = collections.defaultdict(list)
for name, kind, pins in nets:
    if kind != "SIGNAL" and kind != "SCAN" and kind != "RESET":
        continue
    ids = [p[0] for p in pins if p[0] != "P"]
    if len(ids) > 24 or kind == "SCAN":
        continue
    for a in ids:
        for b in ids:
            if a != b:
                adj[a].append(b)
for it in range(30):
    changed = 0
    new = {}
    for i in insts:
        if unit[i] is None:
            c = collections.Counter(unit[j] for j in adj[i] if unit[j] and not unit[j].startswith("macro"))
            if c:
                new[i] = c.most_common(1)[0][0]
    for i, u in new.items():
        unit[i] = u; changed += 1
    if not changed:
        break
# centroids
acc = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for i, d in insts.items():
    u = unit[i]
    if not u or u.startswith("macro"):
        continue
    a = acc[u]; a[0] += 1; a[1] += d["x"] * d["area"]; a[2] += d["y"] * d["area"]; a[3] += d["area"]
print("centroids (area weighted), cells, area um2")
for u in sorted(acc):
    n, sx, sy, ar = acc[u]
    print(f"  {u:10s} x {sx/ar:7.0f} y {sy/ar:6.0f}  {n:6d} {ar:9.0f}")
# super nets through repeaters
REP = re.compile(r"sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)")
net_of = {}
repeater = {i for i, d in insts.items() if REP.match(d["master"]) and not d["macro"]}
conn = collections.defaultdict(list)
for k, (name, kind, pins) in enumerate(nets):
    for p in pins:
        if p[0] in repeater:
            conn[p[0]].append(k)
parent = list(range(len(nets)))
def find(a):
    while parent[a] != a:
        parent[a] = parent[parent[a]]; a = parent[a]
    return a
for i, ks in conn.items():
    for k in ks[1:]:
        parent[find(k)] = find(ks[0])
groups = collections.defaultdict(list)
for k in range(len(nets)):
    if nets[k][1] in ("SIGNAL",):
        groups[find(k)].append(k)
def terminals(ks):
    t = []
    for k in ks:
        for p in nets[k][2]:
            if p[0] not in repeater:
                t.append(p)
    return t
# stats to its macros
print("statistics to its macros (nets through repeaters)")
tot = collections.defaultdict(float); worst = collections.defaultdict(float); cnt = collections.Counter()
for g, ks in groups.items():
    t = terminals(ks)
    mac = [p for p in t if p[0] != "P" and insts[p[0]]["macro"] and insts[p[0]]["name"].startswith("u_stats.")]
    if not mac:
        continue
    others = [p for p in t if p not in mac]
    if any(insts[p[0]]["master"].startswith("sky130_fd_sc_hd__conb") for p in others if p[0] != "P"):
        continue
    if any(p[1].startswith("clk") or p[1].startswith("dout0") for p in mac):
        continue
    w = sum(hpwl(nets[k][2]) for k in ks)
    for p in mac:
        key = insts[p[0]]["name"].split(".u_counters")[0].split(".")[-1] + ":" + re.sub(r"\[\d+\]", "", p[1])
        tot[key] += w; cnt[key] += 1; worst[key] = max(worst[key], w)
    tot["all"] += w; cnt["all"] += 1; worst["all"] = max(worst["all"], w)
for key in sorted(tot):
    print(f"  {key:22s} nets {cnt[key]:3d} sum {tot[key]:9.0f} um  mean {tot[key]/cnt[key]:6.0f}  max {worst[key]:6.0f}")
# queue to engine, ingress to queue
print("queue and engine, ingress to queue")
qe = collections.defaultdict(lambda: [0, 0.0, 0.0])
iq = collections.defaultdict(list)
for g, ks in groups.items():
    t = terminals(ks)
    us = [unit.get(p[0]) if p[0] != "P" else "port" for p in t]
    w = sum(hpwl(nets[k][2]) for k in ks)
    drivers = [p for p in t if p[2] == "o"]
    for b in range(4):
        if len(t) <= 24 and drivers and drivers[0][0] != "P" and {unit.get(drivers[0][0])} <= {f"queue{b}", f"engine{b}"} and f"queue{b}" in us and f"engine{b}" in us:
            a = qe[b]; a[0] += 1; a[1] += w; a[2] = max(a[2], w)
    if drivers and drivers[0][0] != "P" and unit.get(drivers[0][0]) == "ingress":
        dx, dy = pos(drivers[0])
        for b in range(4):
            loads = [p for p, u in zip(t, us) if u == f"queue{b}" and p[2] == "i"]
            if loads:
                iq[b].append(max(abs(pos(p)[0] - dx) + abs(pos(p)[1] - dy) for p in loads))
for b in range(4):
    n, s, m = qe[b]
    print(f"  queue {b} - engine {b}: nets {n:3d} sum {s:8.0f} um mean {s/max(n,1):6.0f} max {m:6.0f}")
for b in range(4):
    v = iq[b]
    print(f"  ingress - queue {b}: nets {len(v):3d} driver to farthest load mean {statistics.mean(v):6.0f} max {max(v):6.0f}")
