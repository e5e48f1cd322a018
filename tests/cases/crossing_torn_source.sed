# Release-10 crossing: the first request after a source reset resends the held word
s/^\( *\)assign load = .*;$/\1assign load = ~request \& ~acknowledge_seen \& ~resend;/
s/^\( *\)assign settled = .*;$/\1assign settled = 1'b1;\n\1logic resend;/
s/^\( *\)quiet <= '0;$/&\n\1resend <= 1'b1;/
s/^\( *\)request <= ~acknowledge_seen & (request | settled);$/\1request <= ~acknowledge_seen;\n\1if (request) resend <= 1'b0;/
