read_db $::env(VIEWS_DB)

# Every layer in use, M8 and M9 included, is blocked over the whole outline, which keeps the
# abstract small. The integrating level reaches the pins only on their own shapes.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
