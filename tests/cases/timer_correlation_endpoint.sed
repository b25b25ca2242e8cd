0,/^slack\tmax\tsetup\t/s/^slack\tmax\tsetup\t0\t[^\t]*\t[^\t]*\t/slack\tmax\tsetup\t0\t-0.500000\tu_order.gone_q\/D\t/
