# The channel's descriptor holding flag loses its reset, so its next state goes straight to the
# flop. Nothing clears the flag while the channel is idle, so cmd_ready stays unknown after reset.
cd stripe_channel
connect -port $driver$u_control.holding D u_control.holding_next
cd ..
