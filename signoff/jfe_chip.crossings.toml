# ------------------------------------------------------------------------------
# jfe_chip.crossings.toml : clock-domain crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Ring to core handshake
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_node.req", "u_core.u_ring_agent.ack",
          "u_core.u_ring_node.alive", "u_core.u_ring_agent.alive"]
reason = "four-phase request and acknowledge, and each side's alive flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_node.req_cmd", "u_core.u_ring_node.req_addr", "u_core.u_ring_node.req_wdata"]
reason = "command fields held while req is high; the agent samples them only once its request synchronizer shows req"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_agent.ack_rdata"]
reason = "read word held while ack is high; the node loads it into its transmitter only once its acknowledge synchronizer shows ack"

# ------------------------------------------------------------------------------
# Reset pads
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset pad is asserted and released through a two-flop synchronizer in its own domain"
