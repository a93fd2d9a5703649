# markers left by the router mended
puts "route markers left: [finish_route]"
