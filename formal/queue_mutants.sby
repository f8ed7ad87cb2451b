[tasks]
age_order age
--pycode-begin--
for slot in range(16):
    output(f"age_valid_{slot} age")
for slot in range(15):
    output(f"age_distinct_{slot} age")
--pycode-end--
age_oldest age
m107_decisions queue proof decisions
m107 queue proof tied
m109_decisions queue proof decisions
m109 queue proof tied
m91_decisions queue proof decisions split
m91 queue proof tied split
visible queue tied
push91 push proof
push_visible push

[options]
proof: mode prove
proof: depth 1
age: mode prove
age: depth 1
age: timeout 120
queue: timeout 600
visible: mode bmc
visible: depth 12
push: timeout 300
push_visible: mode bmc
push_visible: depth 8

[engines]
age: smtbmc yices
queue: smtbmc z3
push: smtbmc z3

[script]
--pycode-begin--
options = ""
if "age" in tags:
    if task == "age_order":
        options = " -G PART=0"
    elif task == "age_oldest":
        options = " -G PART=3"
    elif task.startswith("age_valid_"):
        options = " -G PART=1 -G SLOT=" + task.split("_")[-1]
    else:
        options = " -G PART=2 -G SLOT=" + task.split("_")[-1]
    output("read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv queue_age_check.sv --top queue_age_check" + options)
if "queue" in tags:
    if "decisions" in tags:
        options += " -G DECISIONS=1"
    if "tied" in tags:
        options += " -G TIED_DECISIONS=1"
    if "split" in tags:
        options += " -G SPLIT_PUSH=1"
    if task == "visible":
        options += " -G PORTS_ONLY=1"
    output("read_slang sga_clock_gate_formal.sv sga_coalesce_queue.sv sga_coalesce_queue_mutant.sv queue_mutant_miter.sv --top queue_mutant_miter" + options)
--pycode-end--
push: read_slang sga_ingress.sv sga_ingress_mutant.sv push_copy_miter.sv --top push_copy_miter
prep -flatten
age: cutpoint w:u_queue.create0 w:u_queue.create1
tied: cutpoint w:u_mutant.match w:u_mutant.append0 w:u_mutant.prepend0 w:u_mutant.append1 w:u_mutant.prepend1

[files]
age: queue_age_check.sv
age: sga_clock_gate_formal.sv
age: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
queue: queue_mutant_miter.sv
queue: sga_clock_gate_formal.sv
queue: sga_coalesce_queue.sv sga_coalesce_queue_original.sv
m107_decisions: sga_coalesce_queue_mutant.sv sga_coalesce_queue_107.sv
m107: sga_coalesce_queue_mutant.sv sga_coalesce_queue_107.sv
m109_decisions: sga_coalesce_queue_mutant.sv sga_coalesce_queue_109.sv
m109: sga_coalesce_queue_mutant.sv sga_coalesce_queue_109.sv
split: sga_coalesce_queue_mutant.sv sga_coalesce_queue_copy.sv
visible: sga_coalesce_queue_mutant.sv sga_coalesce_queue_visible.sv
push: push_copy_miter.sv
push: sga_ingress.sv sga_ingress_original.sv
push91: sga_ingress_mutant.sv sga_ingress_91.sv
push_visible: sga_ingress_mutant.sv sga_ingress_push_visible.sv
