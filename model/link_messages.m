-- SIZES
const
  PLACES: 3;                      -- ingress buffer FLIT places
  PARTNER_PLACES: 2;              -- partner receive places for responses
  TAG_COUNT: 3;
  VAULT_SLOTS: 3;                 -- requests held between switch and egress
  EVENT_LIMIT: 3;                 -- resets and partner restarts in one run

-- RULE SWITCHES
-- Each switch is true for the rule as built. Each false switch gives a
-- variant that must fail, which make model-broken checks.
const
  FORGET_HANDED_CREDITS: true;    -- a restart clears the credits handed to the partner
  FLUSH_ON_RESTART: true;         -- a restart drops every FLIT held in the ingress path
  DRAIN_BEFORE_READY: true;       -- ready stays low until no request from before the restart is left
  PARTNER_ENDS_REQUESTS: true;    -- the partner gives up every outstanding tag at a restart

type
  place_t: 0..PLACES;
  partner_place_t: 0..PARTNER_PLACES;
  tag_t: 0..TAG_COUNT-1;
  slot_t: 0..VAULT_SLOTS-1;
  event_t: 0..EVENT_LIMIT;
  length_t: 1..2;                 -- FLITs in a request packet
  index_t: 0..PLACES-1;

  flit_r: record
    tag: tag_t;
    head: boolean;
    length: length_t;
    stale: boolean;               -- sent before the last restart, checking only
  end;

  request_r: record
    valid: boolean;
    tag: tag_t;
    done: boolean;                -- response built, waiting for egress
    stale: boolean;
  end;

var
  -- partner
  partner_credits: place_t;       -- credits for our ingress buffer
  partner_restart: boolean;       -- partner holds link_tx_ready low
  partner_packet: boolean;        -- a two-FLIT packet is half sent
  partner_packet_tag: tag_t;
  outstanding: array [tag_t] of boolean;
  partner_held: partner_place_t;  -- responses in the partner's receive buffer

  -- quadrant resets
  core_reset: boolean;
  link_reset: boolean;
  events: event_t;
  calm: boolean;                  -- no more resets or restarts in this run

  -- ingress path
  ingress: array [index_t] of flit_r;
  ingress_count: place_t;
  crossing: place_t;              -- freed places not yet seen by ck_link
  handed: place_t;                -- credits the receiver believes the partner holds

  -- vaults and egress
  vault: array [slot_t] of request_r;
  tx_credits: partner_place_t;    -- credits for the partner's receive buffer

-- LINK STATE
function link_rx_ready(): boolean;
begin
  if core_reset | link_reset then return false; endif;
  if DRAIN_BEFORE_READY then
    return !(exists s: slot_t do vault[s].valid & vault[s].stale endexists);
  endif;
  return true;
end;

function link_up(): boolean;
begin
  return link_rx_ready() & !partner_restart;
end;

-- The partner sees both ready levels in the same ck_link cycle as the
-- quadrant, so credits on the wire are counted or dropped by both ends alike.
procedure restart_link();
begin
  partner_credits := 0;
  tx_credits := 0;
  if FORGET_HANDED_CREDITS then
    handed := 0;
  endif;

  -- partner ends every request in flight
  if partner_packet then
    outstanding[partner_packet_tag] := false;
  endif;
  partner_packet := false;
  undefine partner_packet_tag;
  if PARTNER_ENDS_REQUESTS then
    for t: tag_t do
      outstanding[t] := false;
    endfor;
  endif;

  for s: slot_t do
    if vault[s].valid then vault[s].stale := true; endif;
  endfor;
  for i: index_t do
    if i < ingress_count then ingress[i].stale := true; endif;
  endfor;

  if FLUSH_ON_RESTART then
    crossing := crossing + ingress_count;
    ingress_count := 0;
    undefine ingress;
  endif;
end;

-- Both sides of the link FIFOs and the ingress and egress paths are held by
-- either reset, so their counters restart together.
procedure reset_ingress();
begin
  ingress_count := 0;
  undefine ingress;
  crossing := 0;
  handed := 0;
  tx_credits := 0;
end;

-- Apply a change of a reset or restart level.
procedure after_change(was_up: boolean);
begin
  if was_up & !link_up() then
    restart_link();
  endif;
end;

-- INGRESS
procedure receive(flit: flit_r);
begin
  assert ingress_count < PLACES "FLIT arrives with no free place";
  assert handed > 0 "FLIT arrives without a credit handed out";
  handed := handed - 1;
  ingress[ingress_count] := flit;
  ingress_count := ingress_count + 1;
end;

procedure pop_ingress(count: length_t);
begin
  for k := 1 to count do
    for i: index_t do
      if i + 1 < PLACES then
        ingress[i] := ingress[i + 1];
      else
        undefine ingress[i];
      endif;
    endfor;
    ingress_count := ingress_count - 1;
    crossing := crossing + 1;
  endfor;
  for i: index_t do
    if i >= ingress_count then undefine ingress[i]; endif;
  endfor;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !vault[s].valid endexists;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if !vault[s].valid then return s; endif;
  endfor;
  error "no free vault slot";
end;

-- RESET
procedure reset_all();
begin
  partner_credits := 0;
  partner_restart := false;
  partner_packet := false;
  undefine partner_packet_tag;
  for t: tag_t do
    outstanding[t] := false;
  endfor;
  partner_held := 0;
  core_reset := false;
  link_reset := false;
  events := 0;
  calm := false;
  reset_ingress();
  for s: slot_t do
    undefine vault[s];
    vault[s].valid := false;
  endfor;
end;

startstate "power on"
begin
  reset_all();
end;

-- PARTNER
ruleset t: tag_t; length: length_t do
  rule "partner sends a header"
    link_up() & partner_credits > 0 & !partner_packet & !outstanding[t]
  ==>
  var flit: flit_r;
  begin
    flit.tag := t;
    flit.head := true;
    flit.length := length;
    flit.stale := false;
    partner_credits := partner_credits - 1;
    outstanding[t] := true;
    if length = 2 then
      partner_packet := true;
      partner_packet_tag := t;
    endif;
    receive(flit);
  end;
end;

rule "partner sends data"
  link_up() & partner_credits > 0 & partner_packet
==>
var flit: flit_r;
begin
  flit.tag := partner_packet_tag;
  flit.head := false;
  flit.length := 2;
  flit.stale := false;
  partner_credits := partner_credits - 1;
  partner_packet := false;
  undefine partner_packet_tag;
  receive(flit);
end;

rule "partner frees a receive place"
  partner_held > 0
==>
begin
  partner_held := partner_held - 1;
end;

rule "partner returns a credit"
  link_up() & tx_credits + partner_held < PARTNER_PLACES
==>
begin
  tx_credits := tx_credits + 1;
end;

-- CREDIT RETURN
rule "freed place crosses to ck_link"
  crossing > 0 & !core_reset & !link_reset
==>
begin
  crossing := crossing - 1;
end;

rule "receiver returns a credit"
  link_up() & handed + ingress_count + crossing < PLACES
==>
begin
  handed := handed + 1;
  partner_credits := partner_credits + 1;
end;

-- SWITCH AND VAULTS
rule "switch sends a packet to its vault"
  ingress_count > 0 & !core_reset & !link_reset & free_slot_exists()
  & (!ingress[0].head | ingress[0].length = 1 | ingress_count >= 2)
==>
var s: slot_t;
begin
  assert ingress[0].head "data FLIT at the head of the ingress buffer";
  if ingress[0].length = 2 then
    if ingress_count >= 2 then
      assert !ingress[1].head "header where a data FLIT belongs";
      assert ingress[1].tag = ingress[0].tag "data FLIT of another packet";
    endif;
  endif;
  if ingress[0].length = 1 | ingress_count >= 2 then
    s := free_slot();
    vault[s].valid := true;
    vault[s].tag := ingress[0].tag;
    vault[s].done := false;
    vault[s].stale := ingress[0].stale;
    pop_ingress(ingress[0].length);
  endif;
end;

ruleset s: slot_t do
  rule "vault completes a request"
    vault[s].valid & !vault[s].done & !core_reset
  ==>
  begin
    vault[s].done := true;
  end;

  rule "egress sends a response"
    vault[s].valid & vault[s].done & !core_reset & !link_reset
    & ((DRAIN_BEFORE_READY & vault[s].stale) | (link_up() & tx_credits > 0))
  ==>
  begin
    if DRAIN_BEFORE_READY & vault[s].stale then
      -- dropped, its request ended with the restart
    else
      if PARTNER_ENDS_REQUESTS then
        assert !vault[s].stale "response to a request from before the restart";
      endif;
      assert outstanding[vault[s].tag] "response for a tag that is not outstanding";
      assert partner_held < PARTNER_PLACES "response arrives with no free place";
      tx_credits := tx_credits - 1;
      outstanding[vault[s].tag] := false;
      partner_held := partner_held + 1;
    endif;
    undefine vault[s];
    vault[s].valid := false;
  end;
end;

-- RESETS AND RESTARTS
rule "core reset asserted"
  !core_reset & !calm & events < EVENT_LIMIT
==>
var was_up: boolean;
begin
  was_up := link_up();
  core_reset := true;
  events := events + 1;
  after_change(was_up);
  reset_ingress();
  for s: slot_t do
    undefine vault[s];
    vault[s].valid := false;
  endfor;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "link reset asserted"
  !link_reset & !calm & events < EVENT_LIMIT
==>
var was_up: boolean;
begin
  was_up := link_up();
  link_reset := true;
  events := events + 1;
  after_change(was_up);
  reset_ingress();
end;

rule "link reset released"
  link_reset
==>
begin
  link_reset := false;
end;

rule "partner restarts"
  !partner_restart & !calm & events < EVENT_LIMIT
==>
var was_up: boolean;
begin
  was_up := link_up();
  partner_restart := true;
  partner_held := 0;
  events := events + 1;
  after_change(was_up);
end;

rule "partner restart ends"
  partner_restart
==>
begin
  partner_restart := false;
end;

rule "no more resets"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES
invariant "partner holds no more credits than the receiver handed out"
  link_up() -> partner_credits = handed;

invariant "credits never exceed the free places"
  handed + ingress_count + crossing <= PLACES;

invariant "one request per tag in the vaults"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & vault[s1].valid & vault[s2].valid & !vault[s1].stale & !vault[s2].stale)
      -> vault[s1].tag != vault[s2].tag
  endforall endforall;

-- From every state, without further resets, the link drains, every tag is
-- answered and the partner again holds every credit.
liveness "link returns to idle with every credit"
  calm & link_up() & partner_credits = PLACES & tx_credits + partner_held = PARTNER_PLACES
  & !partner_packet & (forall t: tag_t do !outstanding[t] endforall);
