-- host request and acknowledge between hclk and clk_stat, with both resets

const
  ACCESSES: 3;
  HONOR_MIN_HRESETN: true;

type
  access_t: 0..ACCESSES;
  slave_t: enum { SLAVE_IDLE, SLAVE_WAIT_ACK_LOW, SLAVE_REQUEST };

var
  host_next: access_t;
  host_pending: access_t;
  slave: slave_t;
  fabric_reset: boolean;
  request: boolean;
  request_addr: access_t;
  ack_seen: boolean;
  available_seen: boolean;

  stat_reset: boolean;
  request_seen: boolean;
  ack: boolean;
  available: boolean;
  read_data: access_t;

  raised: array [access_t] of boolean;
  performed: array [access_t] of 0..2;

-- host issues a transfer
ruleset id: access_t do
  rule "host starts an access"
    !fabric_reset & slave = SLAVE_IDLE & id = host_next & id < ACCESSES
  ==>
  begin
    host_next := host_next + 1;
    host_pending := id + 1;
    if !available_seen then
      host_pending := 0;
    elsif ack_seen then
      slave := SLAVE_WAIT_ACK_LOW;
    else
      request_addr := host_pending;
      raised[host_pending] := true;
      request := true;
      slave := SLAVE_REQUEST;
    endif;
  end;
endruleset;

rule "slave raises the request once the old acknowledge is gone"
  !fabric_reset & slave = SLAVE_WAIT_ACK_LOW & !ack_seen & available_seen
==>
begin
  request_addr := host_pending;
  raised[host_pending] := true;
  request := true;
  slave := SLAVE_REQUEST;
end;

rule "slave abandons a waiting access when the statistics go away"
  !fabric_reset & slave != SLAVE_IDLE & !available_seen
==>
begin
  request := false;
  host_pending := 0;
  slave := SLAVE_IDLE;
end;

rule "slave completes the access"
  !fabric_reset & slave = SLAVE_REQUEST & ack_seen & available_seen
==>
begin
  assert read_data = host_pending "read data belongs to another access";
  request := false;
  host_pending := 0;
  slave := SLAVE_IDLE;
end;

-- synchronizers settle, each at its own time
rule "request reaches clk_stat"
  request_seen != request
==>
begin
  request_seen := request;
end;

rule "acknowledge reaches hclk"
  ack_seen != ack
==>
begin
  ack_seen := ack;
end;

rule "available level reaches hclk"
  available_seen != available
==>
begin
  available_seen := available;
end;

-- statistics side
rule "statistics unit carries out the access"
  !stat_reset & available & request_seen & !ack
==>
begin
  assert request_addr != 0 & raised[request_addr] "access to an address never requested";
  performed[request_addr] := performed[request_addr] + 1;
  assert performed[request_addr] <= 1 "access carried out twice";
  read_data := request_addr;
  ack := true;
end;

rule "statistics unit drops the acknowledge"
  !stat_reset & ack & !request_seen
==>
begin
  ack := false;
end;

-- the sweep lasts 20 us, so by its end the slave has seen the level fall and
-- every synchronizer has settled
rule "counter sweep ends"
  !stat_reset & !available & !available_seen & slave != SLAVE_REQUEST & request_seen = request & ack_seen = ack
==>
begin
  available := true;
end;

-- resets
rule "rst_n asserts"
  !stat_reset
==>
begin
  stat_reset := true;
  ack := false;
  available := false;
end;

rule "rst_n releases"
  stat_reset
==>
begin
  stat_reset := false;
end;

rule "hresetn asserts"
  !fabric_reset
==>
begin
  fabric_reset := true;
  request := false;
  host_pending := 0;
  slave := SLAVE_IDLE;
end;

-- the minimum hresetn length covers the request's fall, the acknowledge's fall and its synchronizer
rule "hresetn releases"
  fabric_reset & (!HONOR_MIN_HRESETN | (!request_seen & !ack & !ack_seen))
==>
begin
  fabric_reset := false;
end;

startstate
begin
  host_next := 0;
  host_pending := 0;
  slave := SLAVE_IDLE;
  fabric_reset := false;
  request := false;
  request_addr := 0;
  ack_seen := false;
  available_seen := false;
  stat_reset := false;
  request_seen := false;
  ack := false;
  available := false;
  read_data := 0;
  for id: access_t do
    raised[id] := false;
    performed[id] := 0;
  endfor;
end;

invariant "request registers stable while the request is up"
  slave = SLAVE_REQUEST -> request_addr = host_pending;
