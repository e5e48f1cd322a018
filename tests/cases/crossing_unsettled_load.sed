# Held word loaded while a request cut by a source reset can still be taken
s/^\( *\)assign load = .*;$/\1assign load = ~request \& ~acknowledge_seen;/
