# Spares used by the metal-only change of release 1.3 on the layout of release 1.2
# instance<TAB>function<TAB>PIN=NET for every signal pin, separated by spaces
